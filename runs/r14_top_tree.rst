.. ----------------------------------------------------------------------------
.. r14_top_tree.rst: record of the top's first clock tree and global route
.. ----------------------------------------------------------------------------

===================================================
R14: top clock tree and global route, early views
===================================================

1. What was run
===============

The slice's views were written from its clock tree database
(``make slice-abstract VIEW_STAGE=4_cts``, one corner a session, placement
parasitics), since the routed slice of run R13 did not exist yet. Their LEF
equalled the one of run R10, so the top kept R10's placement, and
``make top-cts`` and ``make top-route`` (``VIEW_STAGE=4_cts``) ran from
there. Every figure below rests on those views, whose timing is the
unrouted slice's, and is an estimate.

2. Clock tree
=============

The tree builder added 45 delay buffers. The slices' clock pins carry
their own insertion delay in the views, so the top's registers were
balanced to the slices' registers: ``flow/clock_balance.tcl`` took the
slice ports' arrival, 981.6 ps, as its reference, and needed 2 buffers for
branch medians from -2.3 to +6.6 ps of it. The flow's report (SS,
placement parasitics):

======================================  ==============
Figure                                  Value
======================================  ==============
Setup before repair                     -160.9 ps
Hold before repair                      -137.3 ps
Setup endpoints failing before repair   310
Hold endpoints failing before repair    2,076
Hold buffers                            49
Setup after the stage                   -374.6 ps
Hold after the stage                    +3.0 ps
Time of the stage                       16 minutes
======================================  ==============

Hold repair made setup worse: it put hold cells on input paths whose
early and late ends share their first gates. The worst path after the
stage runs from the ``dout_ready`` port through five HB4xp67 cells (about 607
ps of the path's 888 ps) into the output buffer's data registers, whose clock
arrives at 995 ps against the port budget's reference of 967 ps:

.. code-block:: text

                      967.0  967.0   clock network delay (propagated)
                      450.0 1417.0 v input external delay
     1    6.0  117.0  167.0 1605.1 v hold23967/Y (HB4xp67_ASAP7_75t_R)
     ...
                            -358.6   slack (VIOLATED)

The hold that these cells repair comes from the same 28 ps between the
registers' clock and the reference of the port budgets; the repair of the
port's own register is the next step for the top, judged on the slice's
routed views.

3. Global routing
=================

Global routing of the top (M2 to M7 around the eight slices) ended with a
total overflow of 86 (M2 21, M4 39, M6 26) and 1,454,316 um of wire after
30 extra iterations, in 1 hour 47 minutes. Detailed routing started
afterwards and was stopped in its pin access, to leave the machine to the
slice's runs. No GDS, views or
sign-off run of the top exist.

4. Next
=======

The routed slice's views (run R13) now differ from these in their LEF
obstructions, so the top's flow starts again from synthesis against them.
