.. ----------------------------------------------------------------------------
.. r52_scan_sizes.rst: record of the slice and top with scan flops sized by the repairs
.. ----------------------------------------------------------------------------

=====================================================================
R52: both levels with scan flops sized by the repairs
=====================================================================

1. What was run
===============

The slice was built from a clean build folder at 8 threads, from
synthesis, at commit 4f1eb04 (the RTL of commit c2fd95e, the strap
positions of commits a5885cf and 7158cb2): ``make slice-grt``, then the
detailed routing stage on its own. The top was started beside it on the
slice's tree-stage views of this run at 6 threads (``make
.../spe/results/5_2_route_drt.odb SLICE_VIEWS=.../views_cts
VIEW_STAGE=4_cts``), as in run R51.

2. Changes against run R51
==========================

The routed slices of runs R50 and R51 missed setup at sign-off from bank
2's entry register, an SDFHx1 whose QN drives about 22 fF at some 215 ps of
slew; moving the launching flops to the fastest threshold gained 0.4 ps
(R51's trial). The flow bars SDF* so that synthesis maps plain flops,
which the scan swap turns into SDFHxN, and each stage of the flow set
that list again, so no repair could size a scan flop.

============================  ==============================================
Change                        What it does
============================  ==============================================
flow/scan_sizes.tcl           frees SDFHx1 to SDFHx4 (the same function
                              and pins) for the repairs at placement, after
                              the tree and at global routing; synthesis
                              keeps the bar
flow/clock_rebalance.tcl      at global routing, before the repair, the
                              clock branches' medians again on global-route
                              parasitics; a late branch loses balance
                              buffers, an early one gains them, each by its
                              nearest buffer's measured delay (slice only)
flow/hold_mop.tcl             after the hold repair at global routing, a
                              hold buffer on each endpoint pin alone that
                              the repair left under its margin, where the
                              setup slack leaves room (both levels; at the
                              top with the clk inputs' lowered minimum
                              delays)
Makefile                      the slice's global routing (``slice-grt``)
                              and detailed routing are stages of their own
============================  ==============================================

A check of the first change, on this run's global placement in an own
session: the resizer lists SDFHx1 to SDFHx4 at RVT and LVT as equivalent to
SDFHx1 at LVT, and a setup repair of 200 iterations took 9 scan flops to
SDFHx1 and one to SDFHx2, all at SLVT.

3. Slice
========

Synthesis gave 41,610 cells, as in R51. The stages against R51's:

=================================  ====================  ====================
Stage                              R51 (a5885cf)         R52 (4f1eb04)
=================================  ====================  ====================
Placement repair, end (ps)         \-                    +0.11
Tree stage, time                   73 min                46 min
Clock balance buffers              166                   155 (branch medians
                                                         -4.6 to +45.4 ps)
Tree stage setup, end (ps)         +0.12                 -0.96
Tree stage hold, end (ps)          +10.0                 +8.14, 136 hold
                                                         buffers
Global route, time                 84 min                73 min
Global overflow, first route       0                     0
Global wire length (um)            736,879               733,563
Clock rebalance                    \-                    7 buffers removed;
                                                         medians -4.2 to
                                                         +43.3 ps before,
                                                         -4.7 to +43.3 after
Repair at global routing, setup    -201.9 to -9.77 ps,   -74.0 to -6.37 ps,
                                   59 endpoints          27 endpoints
Repair at global routing, hold     -5.6 to -5.8 ps       to +10.0 ps (47
                                                         endpoints, 46 hold
                                                         buffers); the
                                                         mop-up found none
Stage end (flow's report)          setup -9.77 ps, TNS   setup -9.11 ps, TNS
                                   -1,181 ps, hold       -83.8 ps (29
                                   -5.80 ps              endpoints), hold
                                                         +9.22 ps
Scan flops above SDFHx1            0                     38 (35 SDFHx2, 1
                                                         SDFHx3, 2 SDFHx4)
Cell area (um2, with macros)       15,252                15,220.5
=================================  ====================  ====================

All figures are the flow's estimates. The setup repair at global routing
started 128 ps better than R51's, with the same bound (the worst tenth of
the failing endpoints, 300 iterations), and ended with a total negative
slack of -84 ps against -1,181 ps. 38 scan flops were sized up, for less
than 1 um2 of cell area.

The clock rebalance did little. An own session routed the tree-stage
database globally with the stage's layer settings and read the branches
as the rebalance does: most late branches lay 10 to 25 ps after the
reference, where the balance buffer nearest the gate measured 24 to 30 ps,
so that taking it out would pass the reference by more than the gap; the
two bank 1 memories lay 47 ps late, each behind one balance buffer of 88
ps. In the same session bank 2's entry register's branch stood 0.5 ps
before the reference, while
run R51's sign-off clocked it about 33 ps after the registers that its
worst path reaches: the global-route estimate of the clock does not
foresee the routed one.

Detailed routing started from the stage's database at 8 threads, with the
bound of 30 iterations. Its violations after each pass, against R51's:

=================  ====================  ====================
After iteration    R51                   R52
=================  ====================  ====================
0 (first pass)     45,032                46,360
1                  \-                    23,088
5                  \-                    2,911
9                  \-                    458
13                 240                   204
20                 111                   51
25                 \-                    34
29 (last)          19                    11
=================  ====================  ====================

The router ended its 30 iterations with 11 violations (R51: 19; R50: 8;
273 before the repairs) after 2 h 40 min (R51: 4 h 1 min), with 637,519 um
of wire and 840,094 vias: 7 M2 shorts, 2 M4 shorts and 2 M4 spacing
violations. Each of the 11 lies within 0.15 um of a supply strap's centre,
and 6 name VDD or VSS, such as VSS and net13045 on M2 at (71.577, 80.460)
um, a VSS stack's centre.

The router's reports after iterations 5 and 10 were read against the M5
supply straps' centres (own script, on the stage's database): of the 2,911
and 652 violations, 922 and 205 (31.7% and 31.4%) lie within 0.15 um of a
strap's centre, where that band covers 11.2% of the core's width. On M2,
542 of 1,276 and 147 of 337 lie there; 178 and 44 of all name VDD or VSS.
The via stacks under the straps (M1 to M5, each with an M2 pad of 100 by 18
nm and three V1 and three V2 cuts at 36 nm) thus hold about three times
their share of the router's work, most of it M2 end-of-line keep-outs and
M2 shorts between signal nets. A stack whose M3 pad is centred on an M3
track stands at the middle of a placement site (the middle of every second
site is the only place where the two grids meet), where R50's VDD stacks
stood 6 nm from a site's edge and its VSS stacks 3 nm from a site's
middle; whether the VDD stacks' move, or the stacks as such, makes the
difference was not measured, since no router report of R50 was kept.

4. Top
======

The top was synthesized, floorplanned and placed against the slice's
tree-stage views of this run (placement 9 minutes at 6 threads), and its
tree stage (20 minutes) balanced the taps with 171 buffers to the slices'
latency of 452.9 ps (register tap medians 1,031.2 to 1,052.6 ps against a
reference of 1,039.9 ps). Its repair there took setup from -147.5 to -19.8
ps and hold to +9.8 ps; the design repair that follows, with its margins
and wire bound, inserted 1,398 buffers in 759 nets and left setup at -15.6
ps and hold at -24.3 ps (estimates).

Global routing, at commit 4f1eb04 first: overflow 319 after the first route
(R51: 331), 1,363,967 um of wire. The repair met setup (82 endpoints, to
+0.15 ps; R51: -60.8 ps over 210 endpoints). The hold repair, with the clk
inputs' minimum delays 30 ps lower, went from -52.3 ps over 1,443 endpoints
to -30.6 ps and stalled at the event unit's data register behind
``evt_ready`` (``u_events.evt_data[59]``), as in runs R46 and R49; with
the delays set back the worst hold slack read -0.59 ps. The hold mop-up
then stopped the stage with a segmentation fault: it read the hold paths'
slacks after a setup query, which deletes them. Commit e63009b reads them
first; on the slice's global-route database, in an own session with a
margin of 14 ps, it found 184 endpoints under the margin (worst +4.1 ps),
put a hold buffer on 182 in its first round and 2 in its second, and left 2
without setup room, worst +13.3 ps.

The stage ran again at commit e63009b in a build folder of its own, from
the same tree-stage database, and repeated the first run up to the mop-up.
The mop-up's first round found 117 endpoints under the margin with the
lowered delays (worst -30.6 ps) and gave 3 of them a hold buffer; the other
114 had less setup slack at the endpoint pin than it keeps (60 ps beyond
the deficit) or were ports.
When this record was written, the incremental global route after that
round had run for over 30 minutes, so that the stage had not ended; its
cost at the top is the mop-up's own detailed placement and incremental
route, which the slice's stage, with nothing to mend, did not run.

5. What was not run
===================

The slice's threshold ECO, fill, finish, GDS, final views and sign-off,
and the top's detailed routing, threshold ECO, finish and sign-off, did not
run before this record was written, and neither did the metal spacing
check; nothing was recorded with
``--record``. A threshold pass over the slice's clock branches on the
routed database (each branch's balance buffers and gate moved to a faster
or slower threshold where the routed timing gains) was written and tried
on the tree-stage database with its placement parasitics written out and
read back: each trial swap needs a full timing update, and after 25
minutes it had not ended, so it is not in the flow. The cause of the
router's work at the via stacks was not traced further than section 3.
