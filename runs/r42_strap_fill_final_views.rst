.. ----------------------------------------------------------------------------
.. r42_strap_fill_final_views.rst: record of the refilled slice and the top's ECO
.. ----------------------------------------------------------------------------

=====================================================================
R42: the slice refilled under its keep-outs, the top's ECO on final views
=====================================================================

1. What was run
===============

Two changes on the routed databases of runs R40 and R41, each through
``make`` in a checkout of its commit:

- The slice's fill stage with flow/spe_slice/strap_fill.tcl (commit
  c157906), from R40's threshold-ECO database, then finish and the slice's
  views, at 3 threads, and its sign-off run
  (``signoff run signoff/spe_slice.toml -j 6 --record``).
- The top's threshold ECO, fill, finish and views timed on the slice's
  final views (``ECO_SLICE_VIEWS``, commit a20c0a4), from R41's detailed
  route, with ``SLICE_VIEWS`` and ``VIEW_STAGE=4_cts`` as in R41 for the
  earlier stages, at 7 threads; then finish and views again on the
  refilled slice's GDS; then its sign-off run
  (``signoff run signoff/spe.toml -j 8 --record``).

2. The untapped n-wells
=======================

R40's sign-off failed LVS on 139 n-wells that reach no tap, all with x
between 34.074 and 49.896 um, in the row strips from y = 1.35 to 75.87 um;
the top counted them eight times. A cell model of the wells, in which
every ASAP7 cell draws n-well over its full width in the half towards
VDD, gave the same 139 pieces from R40's final database. No tap was
missing (the same 4,093 tap and endcap cells from the tapcell stage to the
final database), no master lacked its well, and the threshold ECO touched
no filler or tap. The cause was the strap keep-outs of global placement
(flow/spe_slice/strap_keepout.tcl): hard blockages of the core's full
height over the M5 supply pairs at x = 33.72 and 49.92 um, which the
filler placement leaves empty as well. Each row's well broke at both, and
the piece between them holds no tap, since the taps of those rows stand at
x = 26.028 and 50.976 um. The keep-out did not exist in runs R27 to R31,
whose wells passed; R40 is the first layout with it to reach GDS.

The fill stage now puts FILLER_ASAP7_75t_L and FILLERxp5_ASAP7_75t_L cells
on the free sites under each keep-out, which carry the rails and the well
and no other M1 under the pairs' via stacks, and removes the keep-outs
before the stock fill:

.. code-block:: text

   [INFO FLW-0992] Strap fill: 5 keep-outs, 9372 fillers in 1227 rows, keep-outs removed.
   [INFO DPL-0001] Placed 80417 filler instances.

The cell model read 0 untapped pieces on a scratch copy of this fill
before the stage ran. The refilled slice's views are byte for byte those
of R40.

3. Slice sign-off
=================

The run took 56 minutes and ended ``SIGNOFF OPEN spe_slice (not signed
off): 19 passed; open: routing, ir, drc, lvs, slack, clocks, electrical``,
every open item on its pending row. The table below gives the items that
moved from R40.

=============  ===============================  ===============================
Check          R40                              R42
=============  ===============================  ===============================
lvs            OPEN: 139 n-wells without a      OPEN: 60 shorts, every well
               tap, 60 shorts                   tapped
clocks         FAIL: slew 131.3 ps at TT,       OPEN: the same, on its new
               1,277 pins                       pending row
ir             0.539% VDD, 0.544% VSS           0.540% VDD, 0.550% VSS
=============  ===============================  ===============================

Slack, electrical, routing and DRC read as in R40: setup -134.6 ps at SS
over 1,194 endpoints, hold -80.9 ps at FF into bank 2's key memory's write
data, 207 slew pins at SS and the scan_en port without a buffer, 387
routing violations, 5 DRC rules in the 62 windows drawn.

4. Top threshold ECO on the final views
=======================================

The session timed R41's detailed route on the final slice views, then
swapped thresholds:

.. code-block:: text

   VT-ECO hold buffers kept: 1331
   VT-ECO routed   setup     -81.5 ps  tns      -9200.4 ps  hold   -17.8 ps
   VT-ECO setup    setup     -77.3 ps  tns      -3752.6 ps  hold   -22.9 ps
   VT-ECO hold swaps kept 11, undone 16
   VT-ECO cells swapped 338, nothing else changed

R41's session on the tree-stage views had read -72.3 ps routed and -49.0
ps after its swaps. On the final views the setup swaps gained 4.2 ps at
the worst endpoint and 5.4 ns of the total; the hold pass kept 11 swaps,
undid 16 and left 59 endpoints failing in the session. The paths behind
these figures were not read in this run. The final report read -77.3 ps
and 53 slew pins.

5. Top sign-off
===============

The run (``-j 8``, 1 h 54 min, the slice's report of this run beside it)
ended ``SIGNOFF OPEN spe (not signed off): 23 passed; open: size, drc,
slack, electrical, levels``, every open item on its pending row and none
failing. The table below gives what moved from R41.

=============  ===============================  ===============================
Check          R41                              R42
=============  ===============================  ===============================
lvs            FAIL: 1,112 n-wells without a    pass: every n-well tapped, no
               tap                              short, 0 of 77,707 nets open
func setup SS  -76.5 ps, 118 endpoints,         -77.3 ps, 99 endpoints, 3.34 ns
               4.03 ns
levels         OPEN: the slice's R40 run FAIL   OPEN: the slice's R42 run OPEN
=============  ===============================  ===============================

The rest reads as in R41: from slices[0]'s sev_valid into
u_events.capture_q[115] at SS, scan_out[12] -30.6 ps; hold -22.6 ps at FF
(55 endpoints), -18.5 ps at TT and -16.1 ps at SS at evt_ready; shift setup
-3,017.5 ps at SS and -948.7 ps at TT from scan_en; 53, 5 and 2 slew pins
at SS, TT and FF; DRC 6 rules and 388 markers; 62,930 logic cells; IR drop
1.68% on VDD and 1.79% on VSS; power 391 mW. The hold item at evt_ready
kept its figure to the tenth of a ps, so the ECO's hold swaps lay elsewhere.

6. What was not run
===================

The top's scan shift simulation and the physical checks (SLVT share,
channels, skew, flat timing, idle power) on these builds, and the slice's
scan shift simulation on the refilled GDS (its netlist is R40's).
