.. ----------------------------------------------------------------------------
.. r40_slice_clock_layers.rst: record of the repaired slice's route
.. ----------------------------------------------------------------------------

=====================================================================
R40: the repaired slice routed with its clock on M3 to M5
=====================================================================

1. What was run
===============

Three scratch sessions on the tree-stage database of run R37 (the slice
of the repaired RTL), each at 3 threads: pin access, then the first
global route with the route stage's settings (layer adjustments M2 0.25,
M3 0.25, M4 0.05, M5 0.25, 30 extra iterations, overflow allowed), then
the routes' segments and the gcells over capacity on M4 and M5 written
out. The three differ in the clock nets' layers and in the router's
resistance-aware layer choice:

=========  ==============  ================  ================================
Session    Clock layers    Resistance-aware  Purpose
=========  ==============  ================  ================================
b0         M4-M5           yes               the route stage of R37 as it was
b1         M3-M5           yes               the clock may use M3 as well
b2         M4-M5           no                long nets free to use M2 and M3
=========  ==============  ================  ================================

Then, with the clock's layers set to M3-M5 (``SLICE_CLOCK_LAYERS``),
``make slice-finish`` and ``make slice-abstract VIEW_STAGE=6_final`` at 8
threads from R37's tree-stage database, which the change leaves as it is
(the route stage is the first that reads the setting).

2. Where M5 overflowed
======================

Session b0 gave R37's figures exactly (total overflow 560, 551 on M5,
demand 43.35%). Its 207 gcells over capacity on M5 lie in three places,
counted by the gcell's x:

=================  =======  =================================================
x (um)             Gcells   What stands there
=================  =======  =================================================
33 to 37           110      the insert queue's 24 entry gates and their
                            tree buffers, at y = 10 to 30 um, beside the M5
                            supply pair at x = 33.72 um
62 and 63          15       tree buffers at y = 75 to 85 um
123 and 124        73       a column of tree buffers at y = 25 to 90 um
others             9
=================  =======  =================================================

Each is a cluster of clock cells. With the clock nets held to M4 and M5,
every vertical clock wire runs on M5, beside the supply straps there, so
the clusters' own clock nets overflow it; the 2D route (all layers taken
together) ended with two gcells over capacity, so the overflow is in the
layer assignment, not in the routing space.

========================  ==========  ==========  ==========
Figure                    b0          b1          b2
========================  ==========  ==========  ==========
Total overflow            560         0           436
Overflow M4 / M5          9 / 551     0 / 0       43 / 393
Demand (%)                43.35       42.38       43.35
Wirelength (um)           800,037     778,912     799,741
Clock wire M3 (um)        371         3,015       \-
Clock wire M4 (um)        34,117      32,640      \-
Clock wire M5 (um)        30,121      25,298      \-
Route time (s)            1,234       1,325       1,198
========================  ==========  ==========  ==========

The clock wire is summed from the routes' segments of the nets named
``clknet*``, ``*gated_clk`` and ``clk*`` (604 um of b1's on M2, pin
access). With M3 open to the clock, 4.9% of the clock wire went to M3 and
the overflow went to zero; without the resistance-aware choice the clock
layers still overflowed M5. The route stage now takes the clock on M3 to
M5.

3. Global routing and its repair
================================

The route stage's first global route took 21 min 50 s and left no
overflow, as session b1 had (demand 42.38%, 778,912 um). On the global
routes' parasitics:

=========================================  ==========  ==========
Step (estimates)                           R37         R40
=========================================  ==========  ==========
First global route, overflow               560         0
Setup at the start of the repair (ps)      -179.7      -186.1
Setup endpoints at the start               1,797       1,621
Setup at the end of the repair (ps)        stopped     -52.7 (912)
Hold at the start of its repair (ps)       \-          -87.8 (271)
Hold at the end of its repair (ps)         \-          -84.0
Report after the last incremental route    \-          -163.6
=========================================  ==========  ==========

The setup repair resized 1,101 cells (940 of them to a faster threshold),
inserted 88 buffers, removed 8, swapped pins on 18 and cloned 3, in 75
minutes of the stage's 1 h 57 min; its worst endpoints were the write data
of bank 3's key memory and the insert queue's stored offsets. The hold
repair that followed stood at the write data of bank 2's key memory
(wd_in[106]) from its first iteration: the session b1, on the same routes
before the setup repair, had read +29.3 ps of hold there (50 ps of the
memory's hold time, a path of three gates from a write queue entry), so
the setup repair's faster cells on the write data mux most likely took the
margin (not traced cell by cell).
The flow's report after the last incremental route read -163.6 ps, from
bank 0's read register entry[33] through a BUFx3 (place12574) that drives
47.8 fF with 152 ps of wire delay and 459 ps of slew at its far load, into
the stored offset of insert queue entry 15: the weak driver on a long net
that run R29 named, which the repair did not size up. The incremental
global routes after the repair left two gcells over capacity, at x = 92.9
um among the write queue's gated clock nets.

4. Detailed routing
===================

Detailed routing at 8 threads, 1 h 47 min, beside the top's route of run
R41 at 7 threads (R27: 51 min 18 s alone):

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  =====
Iteration  0       1       2       3       4       5       6       7       8       9       10
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  =====
R27        45,341  21,318  22,343  5,565   2,874   1,765   1,101   746     575     423     286
R40        45,770  22,393  22,112  5,876   2,887   1,855   1,295   1,013   650     564     394
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  =====

The routed wire is 678,686 um (M2 133,322, M3 220,664, M4 184,388, M5
140,311 um), and the flow reports 54% utilization (design area 15,417
um2). With no overflow at global routing the router still left 394
violations after its bound of 11 iterations, more than R27's 286 with an
overflow of 64, so the overflow was not what limits the router here.
The router's report (reports/5_route_drc.rpt) gives 155 end-of-line
keep-outs, 116 shorts, 56 metal spacings, 33 end-of-line spacings, 19 cut
spacings, 9 cut shorts and 6 rechecks. Counted in boxes of 2 x 5 um, 179
of them lie at x = 36 to 40 um and y = 15 to 30 um, where the insert
queue's entry gates and their tree buffers stand (the cluster that
overflowed M5 in R37's route), 113 at x = 66 to 74 um and y = 70 to 80
um, below bank 1's key memory, and 44 at x = 140 to 148 um, y = 60 to 70
um; 11 of the 394 name a memory instance among their sources.

5. Threshold ECO, fill and views
================================

The threshold ECO's session read the routed slice at setup -181.6 ps
(TNS -126.0 ns) and hold -80.9 ps on its extracted parasitics. Its setup
pass went through every failing endpoint (the session took 35 minutes) and ended at -134.6
ps (TNS -60.4 ns), at bank 3's key memory's write data; the hold step
left -80.9 ps at bank 2's key memory's write data, which no threshold
swap mended, and 1,427 cells changed threshold, nothing else. Fill, the
final report (setup -134.6 ps, hold -84.8 ps, 207 slew pins, design area
15,417 um2) and the GDS followed, then the views from the final database,
one corner a session. The LEF is byte for byte the one of the tree-stage
views that the top of run R41 was built on. The picture
(runs/spe_slice.png, ``make picture``) is of this run's final database.

6. Sign-off run
===============

``signoff run signoff/spe_slice.toml -j 6 --record``, whole, in 40
minutes, beside the top's finish:

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -134.6 ps at SS (1,194 of 21,204 endpoints, 60.4 ns
                in all), the write queue's head position into bank 3's key
                memory's write data; hold -80.9 ps at FF (52 endpoints),
                -67.5 ps at TT (4) and -42.8 ps at SS (3), a write queue
                entry into bank 2's key memory's write data. Shift mode
                reads the same hold misses over its 21,284 endpoints, the
                registers behind the clock gates timed
clocks          FAIL: clock slew 131.3 ps at TT against 60 ps at 1,277 of
                10,206 register clock pins, in both modes, the worst at a
                write queue entry's register; not on the pending list, since
                every clock item had passed on the slice before (R27 to R31)
electrical      207 pins over the slew limit at SS (worst 0.756 ns against
                0.32 ns), 112 at TT, 104 at FF
routing         387 violations in 12 rule items, 116 shorts
drc             5 rules in the 62 windows drawn: V1.S.3 58, M4.S.2 10,
                M4.AUX.3 2, M4.S.1 2, V4.S.1-2-3 2
lvs             60 shorts where the router's violations lie, and 139
                n-wells that reach no tap, the first at x = 41.985 um
ir              0.539% VDD, 0.544% VSS against 0.5%, worst at the insert
                queue's gated clock root buffers at x = 35.9 um (R27: 0.66%
                and 0.67%)
record          18 figures written to runs/signoff.csv, power 41.7 mW
others          grid, placement, size, macros, structure, crossings, design,
                equiv, parasitics, corners, bench, power, exceptions,
                constrained, sdc, coverage, rtl, gatesim, mutants: pass;
                lock N/A (the run's checkout sits where the locked files are
                not reachable; ``signoff lock`` on the main checkout passes)
==============  ============================================================

Verdict: SIGNOFF FAIL, on clocks; open routing, ir, drc, lvs, slack and
electrical, each with a pending row that this run's figures now fill
(the rows written for R27 to R31 still matched each of these checks).

``make scan-sim LEVEL=spe_slice`` on the final database: two chains of
5,103 flops shift (Icarus, 288 s), and the copy with broken chains fails
as it must.

7. Reading
==========

- Opening M3 to the clock removed the global route's overflow, but the
  detailed router left more violations than R27 (394 against 286), in the
  same kind of place: clusters of clock gates and tree buffers.
- Routed timing is worse than R27's (-181.6 against -143.9 ps before the
  threshold ECO, -134.6 against -69.5 after it), and hold at the key
  memories' write data misses by 81 ps, which the tree stage's estimate
  (+8.7 ps) and the first global route's (+29.3 ps at the worst such pin
  in session b1) did not show.
- The clock slew miss is new with this run. Its cause was not analysed;
  the clock wire on M3 and the tree built with M5's wire figures are the
  first suspects.
