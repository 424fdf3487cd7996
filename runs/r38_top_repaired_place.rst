.. ----------------------------------------------------------------------------
.. r38_top_repaired_place.rst: record of the repaired top's placement
.. ----------------------------------------------------------------------------

=====================================================================
R38: the top of the repaired RTL, placed on the slice's placed views
=====================================================================

1. What was run
===============

The top of the repaired RTL (run R36) from synthesis to detailed placement
through ``make top-place NUM_CORES=6``, against the views of run R37's
placed slice (``make slice-abstract VIEW_STAGE=3_place``), in a build of its
own. Those views carry no clock tree, so the slices' clock pins have no
insertion delay and the top's clocks are ideal. The run checks that the
repaired rewrite stage, the window scale ports and the reset root's new
loads place at 1.000 ns before the slice's tree stands.

2. Results
==========

Synthesis gave 67,801 cells (R33: 62,180 logic cells), and the scan swap
replaced 12,984 flops. The flow's report after detailed placement, at SS
with ideal clocks:

.. code-block:: text

   detailed place report_tns
   tns max 0.00
   detailed place report_worst_slack
   worst slack max 9.75
   Design area 244589 um^2 86% utilization.

The table compares the figure with the last placement of the same kind.

=====================================  ============  ============
Figure                                 R10           R38
=====================================  ============  ============
Worst setup slack, SS, ideal (ps)      +44.3         +9.75
Failing endpoints                      0             0
=====================================  ============  ============

Synthesis to detailed placement took about 46 minutes at 6 threads, 21 of them
in global placement.

3. What was not run
===================

The tree stage and everything after it: they need the slice's views with
its clock tree, which come from run R37's tree stage. The figures rest on
the slice's placement abstract with ideal clocks and are estimates.
