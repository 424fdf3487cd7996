.. ----------------------------------------------------------------------------
.. r39_top_tree_views.rst: record of the repaired top on tree-stage views
.. ----------------------------------------------------------------------------

=====================================================================
R39: the top of the repaired RTL on the slice's tree-stage views
=====================================================================

1. What was run
===============

The top of the repaired RTL from synthesis through ``make top-route
VIEW_STAGE=4_cts NUM_CORES=7``, against the views of run R37's slice after
its tree stage (``make slice-abstract VIEW_STAGE=4_cts``, into a views
folder of its own), so that the slices' clock pins carry the latency of
their tree. The run went on beside R37's global routing.

2. Results
==========

The flow's report after detailed placement, at SS, with the top's clocks
ideal and the slices' latency from their views:

.. code-block:: text

   detailed place report_tns
   tns max 0.00
   detailed place report_worst_slack
   worst slack max 4.04
   Design area 244611 um^2 86% utilization.

The table compares it with run R38, whose slice views had no tree.

=====================================  ============  ============
Figure                                 R38           R39
=====================================  ============  ============
Worst setup slack, SS (ps)             +9.75         +4.04
Failing endpoints                      0             0
=====================================  ============  ============

Synthesis to detailed placement took about 41 minutes at 7 threads.

3. What was not run
===================

The tree stage had started and had not ended when this record was
written; global and detailed routing, the ECO, the views and the sign-off
run follow. The slice's tree-stage views carry its latency as estimated
before routing, so the top is to be rebuilt on the slice's final views
before sign-off.
