.. ----------------------------------------------------------------------------
.. r12_slice_tree.rst: record of the slice's clock tree without routing rules
.. ----------------------------------------------------------------------------

=====================================================================
R12: slice clock tree without routing rules, scan by leaf, balancing
=====================================================================

1. What was run
===============

Analyses of run R11's databases in OpenROAD (global routing, static timing
at SS and FF with placement parasitics, clock arrivals by branch), then the
project's flow (``make slice-cts``, ``make slice-route``) on R11's placement
with the measures below, and a second placement with the placer's buffers
kept (the setting of run R09) in an experiment folder, which is judged
here up to the clock tree.

2. Diagnosis of R11's overflow
==============================

R11 named the pocket mouths. Its congestion report says otherwise: 56,575
of its total overflow of 65,928 lay in a few hundred GCells whose usage was
200 to 417 tracks against a capacity of 10 to 19, all on the clock nets of
the gated branches (``clknet_0_insert_queue.entries[*].fixed_gate.gated_clk``
and the write queue's entry clocks). The tree builder had given each gated
branch's root nets a non-default rule of its own (83 rules, 242 nets,
double spacing on M2 to M5), and the 24 fixed-field gates of the insert
queue stand within 5 um of each other. The same tree with the rules taken
off (``$net setNonDefaultRule NULL``) routed globally, 30 extra iterations:

==========================================  ==========  ==========
Figure                                      R11 tree    no rules
==========================================  ==========  ==========
Total overflow                              65,928      3,367
Overflow on M2 / M3 / M4 / M5               \-          2,358 / 109 / 862 / 38
Total wirelength                            \-          779,843 um
==========================================  ==========  ==========

The flow now builds the tree with ``-apply_ndr none`` (``CTS_FLAGS`` in the
Makefile). The remaining overflow sits in two places: over key memory 1 and
state memory 0 (GCells of capacity 0, x = 30 to 60 um, y = 80 to 150 um),
where nets of bank 0's read registers reach compare logic that the placer
put at the foot of bank 1's pocket (for example ``_09540_``, from
``banks[0].bank.entry[68]`` at x = 21 um to gates at x = 68 to 78 um, y =
79 um); and in columns of GCells just east of the M5 straps between x = 30
and 60 um in the lower half, where the horizontal capacity is lowest and the
insert queue is densest (cell density 75 to 98% in 5 um bins).

3. Hold: scan order by clock leaf
=================================

Hold at FF on R11's tree without repair (placement parasitics): 3,045
endpoints below 0, worst -95.7 ps (``age_limit[3]`` from its input port);
2,619 of them scan inputs. Every one of those scan inputs was fed by a flop
on another leaf net of the tree: the chains, stitched by position before the
tree exists, stepped between gated branches whose skew is 40 to 80 ps.
``flow/scan_reorder.tcl`` now walks each chain again once the tree stands
(before repair): it keeps each chain's flops and ends, groups the flops by
leaf net, orders the leaves in a column serpentine of their centres and the
flops of a leaf in one of their own, and removes the buffers of the old
chain that drive nothing. On R11's tree it left 1,180 steps between leaves
in 10,032 flops and removed 24 buffers. Hold repair may also use the hold
cells HBnxp67, which the platform's list of cells not to use bars.

Clock tree with the new flags, before the clock balance of section 4
existed, hold repair after the tree (setup repair skipped), R11's
placement:

==========================================  =========================  =========================
Figure                                      R09                        R12
==========================================  =========================  =========================
Hold buffers, functional repair             9,811, stopped (RSZ-0060)  1,438
Hold after functional repair                -40.6 ps                   +10.0 ps (margin 10 ps)
Hold endpoints in shift mode                not reached                none
Setup before repair                         \-                         -149.4 ps
==========================================  =========================  =========================

Setup repair on this tree stalled at -44.2 ps: after 1,055 iterations and
about 45 minutes its worst slack had not moved for 25 minutes, and the run
was stopped.

4. Clock arrivals by branch
===========================

Arrivals at SS of R11's tree, by the clock gate that drives each register's
branch (median over the branch; registers of one branch lie within 10 ps):

==============================================  =======  ===========
Branch                                          Flops    Median (ps)
==============================================  =======  ===========
Root gate's own branch (ungated registers)      1,219    464
Insert queue entries, fixed and dynamic gates   3,888    441 to 460
Write queue entries                             3,652    412 to 443
Bank read gates                                 620      383 to 435
Event queue entries                             296      424 to 426
SRAM clock pins (tree of their own)             8        389 to 443
Registers ahead of the root gate                28       504
==============================================  =======  ===========

The tree builder balances each gated branch on its own and the branches
against each other only coarsely. ``flow/clock_balance.tcl`` now delays
each early branch, and each SRAM, in front of its gate's clock pin (or the
SRAM's), with BUFx2 cells placed beside that pin, in rounds: one buffer to
measure its delay, then as many as the gap asks for, until the branch's
median is within 6 ps of the median of the largest branch. It runs before
setup repair. The port budgets, which count from the tree's mean arrival,
are read again after it.

On R11's tree (static timing only): 109 buffers, branch medians from -5.2 to
+18.0 ps of the reference, setup -144.8 to -118.0 ps, hold -116.7 to
-99.2 ps. The worst setup paths then run from ``merge_insert`` and
``merge_key`` into the insert queue's stored offsets (325 and 206
endpoints), from ``age_now`` (ahead of the root gate, 40 ps late) into the
event queue and the write queue, and from ``write_queue.back`` into the SRAMs.

5. The flow on two placements
=============================

The flow with these measures (``make slice-cts``, then ``make slice-route``
with the incremental repair at global routing left out), on R11's placement
(setup repair after the tree skipped) and on a placement with
``GPL_KEEP_OVERFLOW`` at its default, the setting of R09 (setup repair on
the worst tenth of the failing endpoints), the second in an experiment
folder. Clock balance includes the SRAMs in both.

======================================  =========================  ========================
Figure                                  R11 placement              buffers kept
======================================  =========================  ========================
Placement WNS, ideal clocks, SS         -16.9 ps                   +0.096 ps
Balance buffers                         118                        93
Branch medians against the reference    -5.9 to +25.5 ps           -5.6 to +37.7 ps
Setup after the balance, before repair  -127.0 ps                  -93.9 ps
Setup repair after the tree             skipped                    1,951 s
Hold buffers                            1,266                      1,166
Setup after the stage                   -127.0 ps                  -30.2 ps
Hold after the stage                    +6.1 ps                    +7.9 ps
Global routing, total overflow          5,591                      4,641
Overflow on M2 / M3 / M4 / M5           3,293 / 219 / 1,882 / 197  2,974 / 188 / 1,390 / 89
======================================  =========================  ========================

Setup after the stage is the flow's own report with placement parasitics,
both corners loaded. Branches that the tree builder had made late cannot be
made earlier by delay buffers; up to 37.7 ps remain.

The global routing step of the flow then stopped twice after its first
route, which it finishes with overflow left: at the incremental route that
follows its power recovery (GRT-0116), and at the parasitics estimate after
its antenna repair (EST-0005), which inserts nothing here since the
platform has no antenna cell. ``flow/route_prepare.tcl`` (the step's
pre-route hook) lets every global route of the step go on with overflow,
skips the empty incremental pair when no repair runs between them, and
leaves antenna repair to detailed routing.

Two further placement ideas were judged and dropped: a soft blockage over
the channel above the state memory only (the pocket's wide part open)
overflowed by 9,271 at global routing on the same kind of tree (against
3,367); and a soft blockage over the whole pocket, foot included, ended
placement at -27.4 ps (against -9.7 ps for R11's setting).

``make scan-sim LEVEL=spe_slice`` on the second placement's tree database
(chains reordered by leaf, balance buffers in place) traced and shifted both
chains of 5,016 flops (pass, 163 s in Icarus) and caught its broken-chain
case.

``runs/spe_slice_placed.png`` (``make picture`` with ``PICTURE_DB`` set to
the experiment's ``4_cts.odb``) shows the second placement after the clock
tree: the read registers stand in columns beside the memories' read pins in
each channel, and the logic fills the band below the memories.

6. Routing
==========

The second placement (the placer's buffers kept) went on to routing in the
experiment folder, with the step's hook described in section 5:

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Global routing, total overflow             4,641 (M2 2,974, M3 188,
                                           M4 1,390, M5 89)
Global routing, time                       about 20 minutes
Detailed routing, violations after         65,969 / 27,635 / 27,195 /
iterations 0 / 1 / 2 / 3                   26,752
Detailed routing, time per iteration       about 10 minutes (8 threads)
=========================================  ==========================

After iteration 2 the violations were shorts (M2 2,331, M3 1,405, M4
2,425), end-of-line keep-outs (M2 4,317, M3 2,936, M4 4,205) and spacing;
the count no longer fell, so detailed routing was stopped after iteration 3.
It confirms that global routing must reach no overflow first.

Where the overflow lies: the congestion report lists 4,479 of overflow,
nearly all horizontal and between x = 30 and 60 um, both in the whole lower band (y = 0
to 73 um) and over state memory 0 and key memory 1 (GCells of capacity 0,
y = 110 to 157 um). Nets whose pins lie on both sides of a vertical line,
counted on this database:

==========  ============  ==========================================
x (um)      Nets across   What the line crosses above the band
==========  ============  ==========================================
25          1,890         pocket 0, open full height
45          2,112         state memory 0 and key memory 1
65          1,851         pocket 1, open full height
86          1,532         key memory 2
108         1,897         pocket 2, open full height
129         1,611         key memory 3
==========  ============  ==========================================

At x = 45 um the most nets cross where only the lower band carries
horizontal wires (about 2,500 tracks on M2 and M4 after the router's
derating, shared with the band's own nets); 363 of those nets come from the
insert queue's entries, whose fixed fields the placer spread over x = 10 to
80 um. The next run judges, at global routing, a partial placement blockage
under key memory 1 (x = 43.7 to 60.5 um, lower band) that leaves tracks to
the nets that cross there, and keeping the compare logic of bank 0 out of
bank 1's pocket foot.
