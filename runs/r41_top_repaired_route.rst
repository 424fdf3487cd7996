.. ----------------------------------------------------------------------------
.. r41_top_repaired_route.rst: record of the repaired top's route
.. ----------------------------------------------------------------------------

=====================================================================
R41: the repaired top routed on the slice's tree-stage views
=====================================================================

1. What was run
===============

The top of the repaired RTL (run R36) through ``make top-route`` at 7
threads, with ``VIEW_STAGE=4_cts`` and the slice's tree-stage views of run
R37 (``SLICE_VIEWS``), in a build copied from run R39's. The copy sits in
another checkout, whose path synthesis writes into the netlist's source
attributes, so synthesis ran again and its netlist differed from R39's in
those attributes only; the floorplan that followed was the same database
as R39's, so placement was not run again, and the run went on from R39's
placement to the tree stage, global and detailed routing, the threshold
ECO and fill.

The slice's final views came from run R40 after this route. The top's
layout does not change with the slice's Liberty views (its LEF is the same
from both databases), but its flow timed and repaired it against the
tree-stage views, whose clock latency and arcs differ from the routed
slice's; the sign-off run reads the final views.

2. Flow figures
===============

Tree stage (29 min 42 s): 32 bands of 23.6 um, 70 nets for the tree
builder, 169 tap and trunk buffers; reference 1,040.7 ps with the slice's
latency of 454.9 ps in its tree-stage view, register tap medians 1,028.7 to
1,061.7 ps. The setup repair began at -158.8 ps over 594 endpoints and ended
at -48.7 ps at scan_out[2]; after hold repair, legalization and the slew
repair (1,362 buffers in 723 nets for 511 slew and 14 capacitance
violations and 415 long wires) the estimate read setup -128.3 ps and hold
-24.9 ps.

Global routing (1 h 14 min): total overflow 478 (M2 205, M4 239, M6 34;
R34: 624), the first route 20 min 54 s. The setup repair began at -144.9
ps over 477 endpoints and ended at -28.3 ps over 92 endpoints; the hold
repair, with the clk inputs' minimum delays 30 ps lower (244 ports), began
at -45.8 ps over 977 endpoints and ended at -16.8 ps (with those lowered
delays), 33 minutes for both.

Detailed routing at 7 threads, 1 h 53 min, beside the slice's route of run
R40 at 8 threads: 46,357 violations after iteration 0, then 6,561, 5,124,
176, 4, 1, 1 and 0 after iteration 7 (R34: 47,738 and clean after
iteration 7 in 54 min 34 s at 8 threads on an otherwise idle machine).

Threshold ECO (the top's session, 1,331 hold buffers kept), on the
tree-stage views: setup -72.3 ps routed (TNS -6.96 ns), -49.0 ps after
the setup swaps (TNS -1.52 ns); hold -17.8 ps routed and -22.9 ps after
the setup swaps, of which 11 hold swaps were kept and 16 undone (59
endpoints left failing in the session); 322 cells in all, and nothing
else changed. The session's setup figure after its hold swaps read
-1,704.8 ps, the jump of that session that the README lists (R30: -1,637.1
ps), which the applied database is not judged by. Fill followed.

3. Four-state reset check
=========================

``make reset-sim`` on the synthesized netlists of this build (the top of
this run, the slice of run R37): pass at both levels, 20 control outputs
of the top known in cycles 9 to 518, 7 of the slice known in cycles 4 to
441, and each level's copy with an unknown valid input fails as it must.

4. What was not run
===================

At this writing: the top's finish (its final report and its GDS with the
routed slice merged in), its views, its sign-off run against the routed
slice's views, its scan shift simulation and the physical checks (SLVT
share, channels, skew, flat timing, idle power).
