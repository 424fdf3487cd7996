.. ----------------------------------------------------------------------------
.. r13_slice_route.rst: record of the slice's first detailed route and GDS
.. ----------------------------------------------------------------------------

==================================================
R13: slice routed with M4 capacity freed, and GDS
==================================================

1. What was run
===============

``make slice-route`` and ``make slice-finish`` in the project's build, on a
clock tree database that the build rebuilt from RTL with the flow of run
R12 (the same result as R12's second placement: setup -30.16 ps, hold
+7.87 ps after the tree, identical log hash). Before that, global routing
alone was run twice on R12's tree database with other layer capacities,
and detailed routing once on one of them, in an experiment folder.

2. Layer capacity at global routing
===================================

The platform keeps back 0.25 of every layer's tracks at global routing.
Inside the slice only M2 and M4 run horizontally, and over the memories
neither is available, so all horizontal wiring of the slice shares the band
below the memories. M4 there carries no cell pin and no supply stripe (the
grid is M1 rails and M5 stripes), so its 0.25 is capacity lost. Three
settings on R12's tree database:

=================================  ==========  ==========  ==========
Adjustment M2 / M3 / M4 / M5       Overflow    M2          M4
=================================  ==========  ==========  ==========
0.25 / 0.25 / 0.25 / 0.25 (R12)    4,641       2,974       1,390
0.25 / 0.25 / 0.10 / 0.25          1,415       954         403
0.15 / 0.25 / 0.05 / 0.20          121         27          94
=================================  ==========  ==========  ==========

Detailed routing on the last setting (7 threads) gave 65,280, 33,743 and
33,376 violations after iterations 0 to 2, more on M2 than R12 had
(shorts 3,610 against 2,331, end-of-line keep-outs 6,171 against 4,317),
since M2 also carries the cells' pin access. It was stopped there. The flow
now keeps the platform's 0.25 on M2, M3 and M5 and 0.05 on M4
(``SLICE_GRT_ADJUSTMENTS`` in the Makefile, applied by
``flow/route_prepare.tcl``).

3. The flow's route
===================

Global routing in the flow (clock nets on M4 and M5, as the platform sets)
ended with a total overflow of 1,247 (M2 724, M3 16, M4 472, M5 35) and
793,329 um of wire in 13 minutes. Detailed routing ran 11 iterations
(``DRT_ITERATIONS`` = 10, the last index), with 10 threads:

==========  ==========  ================
Iteration   Violations  Time (min)
==========  ==========  ================
0           63,701      9.1
1           31,477      8.6
2           31,388      7.9
3           12,920      6.7
4           8,896       4.6
5           7,140       3.8
6           5,904       3.9
7           5,079       3.3
8           4,587       about 4
9           4,015       about 6
10          2,849       7.0
==========  ==========  ================

R12 had stopped its detailed routing after iteration 3, when the count had
not fallen for two iterations. Here the fall comes from iteration 3 on,
when the router's repair passes start, so R12's stop was premature.

The 2,849 violations left after iteration 10 (M2 1,189, M3 672, M4 734,
shorts 826 and end-of-line keep-outs 1,127 among them) lie almost all
between x = 20 and 60 um in the band below the memories, the place of the
overflow in R12, and along key memory 1's pin edge (x = 60 um, y = 80 to
120 um), where bank 0's nets run past the memory's read pins on M4:

.. code-block:: text

   violation type: Short
       srcs: net:banks\[0\].bank.capture net:banks\[1\].bank.key_memory.read_data\[112\]
       bbox = (60.4360, 105.4080) - (60.5810, 105.4320) on Layer M4

4. Cell density
===============

Cell area over the area free of macros, in 5 um bins, on the tree
database: the band below the memories holds bins of 0.5 to 0.9 (about
0.65 on average), and the pockets between the memories, under their soft
blockages, hold less than 0.4 except at their feet. The slice's 793,329 um
of wire lies mostly in that band of about 170 x 72 um, about 65 um of wire
per um2 against about 97 um of tracks per um2 on M2 to M5. The queues make
most of the logic (insert queue 3,989 flops, 1,454 um2; write queue 4,125
flops, 1,504 um2; 3,128 um2 of other logic).

5. Result
=========

``make slice-finish`` extracted the routed slice and streamed its GDS
(113 MB, the memories as LEF abstracts) in about 5 minutes. Its report,
SS with extracted parasitics: setup -475.96 ps, TNS -540,673 ps, 1,853
setup and 328 hold endpoints failing, 875 pins over the slew limit, and
15,140 um2 of cells and macros (57% of the core). After the tree the same
database had stood at -30.2 ps with placement parasitics. The worst path
runs from ``write_queue.head_position`` through the write port's select
into key memory 3's write data, across the slice; one of its nets, routed
through the congested band, adds 233 ps with a slew of 699 ps:

.. code-block:: text

   2   53.93   25.83   77.07 1330.91 v wire12828/Y (BUFx16f_ASAP7_75t_R)
                                       net12827 (net)
              698.59  232.77 1563.68 v place10297/A (BUFx2_ASAP7_75t_L)

The flow has no repair after routing yet: the repair at global routing is
skipped (run R12), so no step saw the routed wires before extraction.

``signoff run signoff/spe_slice.toml`` then ran whole on this database
(6 jobs). Its failing items:

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
structure                       11 constant event bits not listed (since listed, with the
                                interface's reason)
lvs                             238 shorts, VDD to VSS among them (the router's shorts)
electrical, slew                875 pins over at SS, 460 at TT, 440 at FF, both modes;
                                worst ``feed_480/A`` 1.06 ns against 0.32 ns
electrical, port buffers        ``scan_out[0]`` and ``scan_out[1]`` come straight from a
                                flop
slack, setup                    SS -476.0 ps (1,854 endpoints), TT -242.2 ps (1,275),
                                FF -104.2 ps (3)
slack, hold                     SS -5.6 ps (6), TT -15.5 ps (45), FF -29.1 ps (352),
                                both modes
clocks, slew                    TT 73.9 ps against 60 ps at 21 of 10,032 clock pins
routing                         the router's 2,849 violations, as rule markers
drc                             11 rules that stock blocks do not break (M4.AUX.3 48,
                                M4.S.2 52, V1.S.3 68, M4.S.1 32 and others, in 58 of 288
                                windows), where the router's violations lie
ir                              static drop 1.60% (VDD) and 1.61% (VSS) against the
                                slice's share of 0.5%, worst at clock buffers in the
                                pockets and at the north edge
mutants                         25 of 30 caught against 85% (since 30 of 30, section 6)
record                          no row yet (since written with ``--record``)
==============================  ==========================================================

Timing paths through the memories are estimates, since their views are
typical only. Passed in the same run: lock, grid, placement, size, macros,
crossings, design, equivalence of the routed netlist with the RTL (scan
enable held at 0), parasitics, corners, coverage, exceptions, constrained,
sdc, bench, rtl SIGNOFF_PASSED.

``runs/spe_slice.png`` (``make picture`` with ``PICTURE_DB`` set to this
run's ``6_final.odb``, filler cells left out) shows the routed slice.

6. Other checks on the routed slice
===================================

The whole run's five surviving mutants were aging's sweep start with
``age_limit`` bit 5 inverted, the sweep's repeat stuck at 0, a bank match
in the write queue's later-hit logic, the write queue's coalescing of a key
write, and an insert-queue entry's state rewrite. The bench gained four
checks in its ``aging`` and ``hazards`` runs: a sweep stopped by a held
event port must run again for flows that fell due behind it, an age limit
of 32 ticks, installs looked up while their writes wait in a busy write
queue (with age refreshes joining them), and admissions rewritten while
they wait in the insert queue. ``signoff run signoff/spe_slice.toml --only
mutants`` then caught 30 of 30 (20 of 20 in control logic), and the top's
bench (15 of 15) and coverage (1,240 of 1,240 lines, 434 of 434 branches)
still passed. The ``aging`` run now takes about 50,200 of its 60,000
cycles of watchdog.

``make scan-sim LEVEL=spe_slice`` on this run's ``6_final.odb`` shifted
both chains of 5,016 flops (pass, 249 s in Icarus) and caught its broken
chains. ``scripts/check_slvt.tcl`` on the same database: 15.95% SLVT (7,386
of 46,321 logic cells), limit 32%, pass. The slice's views were written
from it (``make slice-abstract VIEW_STAGE=6_final``).

7. Not run, and next
====================

A detailed route of 64 iterations (the router's default) on the same
global route ran in the experiment folder for comparison (7 threads):
it repeated the flow run's counts exactly up to iteration 10 and went
on to 2,212 after iteration 11 and 1,894 after iteration 12 (6 to 7
minutes an iteration), still falling by about 15% an iteration. It was
stopped there at the end of the working session, and its database is not
part of this record.

Next: the routed slice needs a repair of slew and timing after global
routing (now skipped) or as a scripted step on the routed database, a grid
with less drop, buffers on the scan outputs, and routing free of
violations where the horizontal demand is highest (x = 20 to 60 um below
the memories). A partial placement blockage there, to spread the cells, is
judged at global routing together with the router's full iteration count.
