.. ----------------------------------------------------------------------------
.. r45_slice_route_tree.rst: record of the slice's route on run R43's tree
.. ----------------------------------------------------------------------------

=====================================================================
R45: the slice routed on the tree built without obstruction awareness
=====================================================================

1. What was run
===============

``make slice-route NUM_CORES=8`` at commit 1f99655, in a build copied from
run R43's, whose tree stage is the one that the commit's settings give. The
commit's placement script (the scan enable tree, which the slice leaves
off) redid the placement's last steps first: ``3_place.odb`` came out byte
for byte as R43's (sha256 245931e9), so the tree stage stood and the
run went on from R43's tree-stage database. The route stage repeated
R43's first global route and the start of its repair exactly.

2. Global routing and its repair
================================

The stage took 3 h 17 min, 2 h 52 min of it in the repair. The first
global route (9 min 11 s) left no overflow:

.. code-block:: text

   Total          2678761       1104266           41.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 756973 um

The setup repair, bounded at 300 iterations, began at -59.8 ps over 1,205
endpoints and ended at -0.97 ps with one endpoint failing, an event queue
entry's data register; it inserted 186 buffers and changed 617 cells, 588
of them to a faster threshold voltage. The hold repair found 40 endpoints
and ended at -7.4 ps within its 10 ps margin, at a scan input of a bank's
entry register. Against run R40, the same stage on R37's tree:

=============================  =================  =================
Global route stage             R40                R45
=============================  =================  =================
Overflow, first route          0                  0
Wire length (um)               778,912            756,973
Setup, repair start (ps)       -186.1, 1,621 ep   -59.8, 1,205 ep
Setup, repair end (ps)         -52.7, 912 ep      -0.97, 1 ep
Hold, repair start (ps)        -87.8              -9.1
Hold, repair end (ps)          -84.0              -7.4
Worst hold endpoint            bank 2 key memory  bank 1 entry SI
=============================  =================  =================

R40's hold repair stalled at its worst endpoint, the write data of bank
2's key memory, whose setup was failing as well.

3. The memories' clock
======================

Sign-off of runs R40 and R42 read its worst hold path at FF into bank 2's
key memory (-80.9 ps), whose clock buffer from the balance step
(clock_balance_814599, a BUFx2_ASAP7_75t_L 2.2 um from the memory's clock
pin) took 158.3 ps for 25.2 fF. On R42's routed database, extracted with
the platform's rules in an own session, the buffer's input had a slew of
307 ps at FF: its input net, the leaf net clknet_leaf_0 of the memories'
subtree, is driven from x = 72 um and reaches balance buffers at x = 33.5
and 108.3 um, and its route runs 281 um (M4 100 um, M5 167 um) for a span
of 75 um. The memories stand along the slice's north edge (y = 78.5 to
162.5 um) with their clock pins at y = 162.1 um, so a wire between two
banks' pins crosses memories, which block M1 to M4; the slice routes up
to M5 and clocks on M3 to M5, so the wire turns down the channels between
the memories and back.

The tree stage's estimate did not show it: at FF the same path read
+10.7 ps of hold, the buffer's delay 40 ps. R43's tree has the same
memory subtree (the leaf net at x = 72 um with the same three loads), so
this route is expected to keep the miss. A fix feeds each bank's two
memories, whose clock pins face the same channel, from a buffer in that
channel, so that no memory clock net crosses a memory; it changes the
tree stage and was not made in this run.

4. Detailed routing and the threshold ECO
=========================================

Detailed routing at 8 threads took 1 h 53 min beside the top's route of
run R46 and left 365 violations after its 10 iterations (R40: 394 after
11). The threshold ECO followed; its session, on the routed wires with
the platform's extraction rules, read:

.. code-block:: text

   VT-ECO routed   setup    -116.2 ps  tns     -47189.5 ps  hold    -0.2 ps

against -181.6 ps routed in R40's. Its setup pass went through every
failing endpoint, 1,635 of them. The worst slack stood at -48.3 ps from
iteration 90 on, while the total kept falling (-15.8 ns at iteration
281), but the iterations slowed from about 17 a minute to 4, so that the
whole pass would have taken some six hours (R40's pass: 2,826 iterations
in 35 minutes). Four more sessions ran, each from the routed database
and each named by the commit of its flow:

=========  ===================================  ====================================
Commit     Setup pass                           End
=========  ===================================  ====================================
1f99655    every failing endpoint               stopped at iteration 370 (-48.3 ps)
40a2aae    -max_iterations 300                  not bounded: stopped at iteration 392
bca67d2    worst 10% (163 endpoints)            stopped at iteration 430 after 65 min
de94f9e    worst 1% (16 endpoints)              -48.9 ps, TNS -7.3 ns; the session
                                                failed its own check: three hold
                                                buffers HB4xp67_ASAP7_75t_R swapped
                                                to BUFx4_ASAP7_75t_SL, another size
3197620    worst 1%, such swaps taken back      -48.9 ps, TNS -7.33 ns, 3 swaps
                                                taken back, hold +2.0 ps after a
                                                hold pass that kept 1 swap; 824
                                                cells swapped, applied
=========  ===================================  ====================================

The check that failed compares each swapped cell's size and pin shapes
with the old one's, so that the routed wires stay valid; it now takes such
a swap back before the hold pass.

The last session's database went to fill and the final report (``wns
-48.88 tns -7331.71``), and ``make slice-abstract`` wrote the final views,
one corner a session.

5. Sign-off
===========

``signoff run signoff/spe_slice.toml -j 7 --record`` ran at commit
3197620 on the finished slice and took 62 minutes. It ended SIGNOFF FAIL,
and only because the pending list still held a row for the clocks check,
which passed: the clock slew is 42.3 ps at TT against 60 ps (R42: 131.3
ps at 1,277 pins) and the port skew 22.7 ps at SS. That row was removed at
commit 69efdf3; a second run on that list was ended by the machine's stop,
so the verdict of the slice against the present list was not read. 19
checks passed and six were open, each on its pending row:

=============  =================================================  ==========================
Check          R45                                                R42
=============  =================================================  ==========================
slack          setup -48.9 ps at SS, 552 of 21,204 endpoints,     -134.6 ps, 1,194 ep;
               7.33 ns; hold met at every corner in both modes,   hold -80.9 ps at FF
               +2.0 ps
routing        365 violations in 20 rule items, 118 shorts        387
drc            5 rules, 69 markers (V1.S.3 50, M4.AUX.3 8,        5 rules, 74 markers
               M4.S.1 6, M4.S.2 4, V4.S.1-2-3 1)
lvs            66 shorts                                          60 shorts
electrical     85, 45 and 39 slew pins at SS, TT and FF, worst    207, 112, 104
               0.542 ns at ``_57465_/B2``; the scan_en port
               meets logic without a buffer
ir             0.771% VDD, 1.018% VSS, worst at ``clkbuf_0_clk``  0.540%, 0.550%
               at (86.6, 81.8) um
=============  =================================================  ==========================

The worst setup path runs from bank 2's entry register
(``banks[2].bank.entry[127]``) into an insert queue entry's offset
(``insert_queue.entries[5].stored_offset[21]``). Power is 41.5 mW, the
cell area 8,233.6 um2 and the signal wire 657,030 um. ``make scan-sim
LEVEL=spe_slice`` on the finished slice passed its two chains of 5,103
flops, and the broken copies failed as they must.

Against the figures before the repairs (runs R27 to R31), setup, hold,
the slew pins and the DRC rules are better, while the routing violations
(365 against 273), the LVS shorts (66 against 42) and the static drop
(0.771% and 1.018% against 0.66% and 0.67%) are worse. The drop moved
from the insert queue's gated clock root buffers (R42) to the tree's root
buffer, which the tree builder, now blind to obstructions, set below bank
1's state memory between two key memories.

6. What was not run
===================

The memories' clock fix of section 3 was not made. The routing violations
and LVS shorts were not traced to their causes on this database. The
``--record`` figures of this run were lost with the machine before they
were committed, so the slice's rows of the recorded figures were entered
from the report's figures at the precision kept in this record; its count
of timed endpoints was not kept, so that row is left out. The
database, views and reports were lost with the machine.
