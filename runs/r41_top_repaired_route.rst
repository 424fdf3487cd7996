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

3. Finish and views
===================

``make top-finish`` with the same settings merged run R40's routed slice
into the GDS; the final report read setup -49.0 ps and hold -29.0 ps, 53
pins over the slew limit, and a design area of 245,644 um2 (87%), all on the
tree-stage views. ``make top-abstract`` then wrote the top's LEF and its
Liberty views at SS, TT and FF from the final database, each slice timed by
its tree-stage view, so their figures are estimates.

4. Four-state reset check
=========================

``make reset-sim`` on the synthesized netlists of this build (the top of
this run, the slice of run R37): pass at both levels, 20 control outputs
of the top known in cycles 9 to 518, 7 of the slice known in cycles 4 to
441, and each level's copy with an unknown valid input fails as it must.

5. Sign-off run
===============

``signoff run signoff/spe.toml -j 9 --record``, 1 h 38 min, with the slices
timed by their final views of run R40 and the slice's own report of run R40,
ended ``SIGNOFF FAIL spe (not signed off): 22 passed; failed: lvs; open:
size, drc, slack, electrical, levels``. The table below gives its items.

=============  ========================================================
Check          Result
=============  ========================================================
lvs            FAIL: 1,112 n-wells reach no tap, the first five at
               614.769 um, which is x = 41.985 um of slice 3 (placed at
               x = 572.784 um), where the slice's own run reports the
               first of its 139; 1,112 is 8 x 139. Shorts 0, opens 0
               of 77,707 nets, the slices traced to their pins only.
slack          OPEN: func setup -76.5 ps at SS, slices[0]'s sev_valid
               into u_events.capture_q[115], 118 of 28,633 endpoints,
               4.03 ns; scan_out[12] from slice 5 -30.6 ps; hold -22.6
               ps at FF (55 endpoints), -18.5 ps at TT, -16.1 ps at SS,
               evt_ready into u_events.evt_data[17]. Shift setup
               -3,017.5 ps at SS and -948.7 ps at TT from scan_en into
               the slices' scan_en pins (4 and 2 endpoints).
electrical     OPEN: 53, 5 and 2 pins over the slew limit at SS, TT and
               FF (worst 0.367 ns at _082937_/B).
drc            OPEN: 6 rules, 388 markers in 578 of 2,888 windows
               (V1.S.3 341, M4.S.2 24, M4.S.1 8, M4.AUX.3 8,
               V4.S.1-2-3 5, M5.S.2 2).
size           OPEN: 62,930 logic cells.
levels         OPEN: the slice's run of R40 says FAIL.
others         pass: grid, placement, design, structure, macros, bench,
               crossings, equiv, coverage, gatesim, parasitics, power,
               corners, routing, ir, rtl, mutants (7 survivors, the
               README's), exceptions, clocks, constrained, sdc, goals.
=============  ========================================================

Its figures went to the run table's file of recorded figures: power
391.1 mW with each slice at its run's 41.74 mW, wire length 1,166,400 um.

6. Reading
==========

The functional setup miss moved from the steering unit's request rows
(R34) to the slices' sev_valid outputs: the top was repaired against the
tree-stage views, in which the slice's clock latency and output arcs are
those of R37's tree, and is timed here against the routed slice of R40.
The input hold miss at evt_ready is of the same kind, a margin that the
global route's hold repair left small (30 ps lowered input delays).

The shift-mode miss is new with the form of shift timing of run R36, which
times the scan enable net: at the top that net has some 7,200 scan flop
pins and the eight slices' pins over the whole die, and the placement's
design repair, to which place_prepare.tcl releases it, buffered it along
its Steiner tree, one buffer after another, so that the port reaches
slice 7 after about 150 buffers and 6.0 ns, against 2.96 ns left between
the input delay (5 ns after the clock at the reference register, 1.09 ns)
and the slice's setup of 1.21 ns at its pin. In func mode
the net is a constant and untimed, so no earlier run showed it.

Of the DRC markers, the 252 V1.S.3 markers outside the slice outlines are
the top's own (checked against the eight slice placements of the DEF); the
others lie inside slices.

7. What was not run
===================

The top's scan shift simulation and the physical checks (SLVT share,
channels, skew, flat timing, idle power) on this build.
