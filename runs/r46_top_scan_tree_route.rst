.. ----------------------------------------------------------------------------
.. r46_top_scan_tree_route.rst: record of the top rebuilt with its scan tree
.. ----------------------------------------------------------------------------

=====================================================================
R46: the top rebuilt with its scan enable tree, on R43's tree views
=====================================================================

1. What was run
===============

The top from synthesis through global routing and into detailed routing,
``make build/flow/spe/results/5_2_route_drt.odb`` at 7 threads and commit
1f99655, with ``VIEW_STAGE=4_cts`` and ``SLICE_VIEWS`` set to the views of
run R43's tree-stage database (the slice of run R45), beside R45's route
at 8 threads. Synthesis, floorplan and placement ran again because the
top's settings now build the scan enable net as a tree (run R44).

2. Flow figures
===============

Placement built the scan enable tree with 301 buffers (R44: 311 on the
views of R37's tree). Tree stage (30 min 21 s): 32 bands of 23.6 um and
73 nets for the tree builder, 166 tap and trunk buffers, reference
1,034.7 ps with the slice's latency of 446.2 ps in its view, register tap
medians 1,028.3 to 1,062.7 ps; the estimate after the stage read setup
-123.9 ps and hold -24.7 ps.

Global routing (1 h 33 min) left a total overflow of 415 (M2 174, M4 198,
M6 43), against 478 in run R41:

.. code-block:: text

   Total         13786659       2041878           14.81%             7 /  0 / 415
   [INFO GRT-0018] Total wirelength: 1357152 um

Its setup repair began at -125.6 ps over 387 endpoints and ended at -38.0
ps over 70, at the event unit's capture register; the hold repair, with
the clk inputs' minimum delays 30 ps lower, began at -41.4 ps over 1,484
endpoints and ended at -22.9 ps (with the lowered delays) at the event
unit's data register, behind evt_ready.

=============================  =================  =================
Top, global route stage        R41                R46
=============================  =================  =================
Slice views                    R37 tree stage     R43 tree stage
Scan enable net                chain, 1,297 bufs  tree, 301 bufs
Tree stage setup / hold (ps)   -128.3 / -24.9     -123.9 / -24.7
Overflow                       478                415
Setup repair (ps)              -144.9 to -28.3    -125.6 to -38.0
Hold repair, lowered (ps)      -45.8 to -16.8     -41.4 to -22.9
=============================  =================  =================

Detailed routing at 7 threads took 1 h 54 min beside the slice's route of
run R45 and ended with no violation (R41: clean after 8 iterations).

3. What was not run
===================

The threshold ECO on the final views of
the slice of R45 (which do not exist yet), fill, the top's views and
sign-off, so the shift-mode figure of R44 is still an estimate at
placement.

4. The inputs' minimum delays after the hold repair
===================================================

The stage's constraints, written after the repair (``5_1_grt.sdc``), kept
every clk input's minimum delay 30 ps lower, as the hold repair had set
it (``set_input_delay -30.0000 ... -min -add_delay`` on evt_ready), and so
did every later stage's that copies them: the routed ECO's hold pass, the
routed and final constraints of runs R41 and R42 alike. A second
``set_input_delay -add_delay`` on the same clock keeps the lower delay.
Measured in an own session on this run's routed database at FF: the
worst hold slack from evt_ready read 3.3 ps as read, -24.1 ps with the
delay lowered, -24.1 ps after setting it back that way, and the written
constraints kept -30 ps; with the port's minimum delay removed
(``unset_input_delay``) before it is set back, it read 5.9 ps and the
written constraints 0 again (the session set its delays against another
register's clock pin than the constraints' own, hence 5.9 and not 3.3). flow/spe/route_prepare.tcl now does so. Sign-off reads the
project's constraint files, so its figures stand; the ECO's hold swaps on
input paths of R41 and R42 were chosen against inputs 30 ps early. With
the change a build starts the top again from global routing.
