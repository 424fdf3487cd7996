.. ----------------------------------------------------------------------------
.. r21_slice_outline_route.rst: record of the slice on its larger outline
.. ----------------------------------------------------------------------------

================================================================
R21: the slice on the outline for 53%, routed, ECO, sign-off
================================================================

1. What was run
===============

The slice's flow from synthesis on the outline of run R20 (178.308 x
163.620 um), with every stage from the Makefile at 8 threads: ``make
.../5_2_route_drt.odb`` (synthesis to detailed routing), then ``make
slice-finish`` (the routed ECO, every net routed again, fill, final report,
GDS). One change came with it: the slice's pins keep 0.1 um clear of the M5
supply straps (``flow/spe_slice/pin_keepout.tcl``, run before pin placement).
The pin placer had kept pins off the straps but put some into the 0.072 um
gaps between a VSS and a VDD strap, below the wide-metal spacing of 0.072 um
on each side, and the top's router left 208 M5 spacing and short markers at
those pins (run R19). On this outline all 511 pins stand clear of the 33
keep-outs.

2. Placement, tree and first route
==================================

=========================================  ============  ============
Figure                                     R13 outline   R21
=========================================  ============  ============
Utilization, placement / routed           54% / 57%     51% / \-
Clock balance buffers, branch spread, ps   93            134, -3.6/+28.0
Setup after the tree's repair, ps          -30.2         -60.8
Hold after the tree's repair, ps           +7.9          +7.8
Hold buffers of the tree stage             \-            1,276
Global routing overflow, total             1,247         129
  M2 / M3 / M4 / M5                        724/16/472/35 17/1/108/3
Global routing wire, um                    793,329       763,994
Detailed routing violations, iteration 10  2,849         190
Detailed routing time, 8 threads           65 min (10)   51 min
=========================================  ============  ============

Timing after the tree is the flow's, with placement parasitics (estimates).
Detailed routing fell from 46,749 violations after its first iteration to
18,892, 18,204, 4,432, 1,996, 1,278, 793, 571, 416, 362 and 190 (R18:
66,651 to 4,202).

The extracted route (OpenRCX, the platform's rules) gave setup -340.2 ps
and hold -79.8 ps at the slow corner, 420 pins over the slew limit, against
-60.8 and +7.8 ps estimated after the tree. The worst setup paths are long
read paths from the banks' entry registers into the lookup result, and the
write queue into the key memory's write data pins. Hold lost 88 ps because
the tree's estimate takes every clock wire on M5 (19 ohm/um), while the
router laid 54% of the 53.3 mm of clock wire on M2 and M3 (36 to 46
ohm/um), 30% on M4 and 16% on M5 (counted on the routed database), so the
routed leaves came later than estimated, and unevenly.

3. Routed ECO
=============

``flow/route_eco.tcl`` on the detailed route, 1 h 47 min at 8 threads:

==========================================  ==========  ==========  ==========  ======
Step                                        Setup (ps)  TNS (ps)    Hold (ps)   Slew
==========================================  ==========  ==========  ==========  ======
Routed, extracted                           -340.2      -411,157    -79.8       420
Port buffers, slew repair (61 buffers)      -340.2      -398,196    -79.8       217
Setup repair, worst 10% (178 of 1,780)      -16.4       -771        -79.8       53
Hold repair, margin 10 ps (1,086 buffers)   -16.4       -771        +10.0       53
==========================================  ==========  ==========  ==========  ======

Setup repair inserted 427 buffers, removed 24, resized 1,342 cells (1,177
to a faster threshold), swapped pins on 50 and cloned 3; 5,319 of 48,461
nets changed. The figures after repair are estimates: every changed net is
timed on placement parasitics.

4. Every net routed again
=========================

``flow/route_again.tcl`` routed every signal net of the repaired database
again with the route stage's settings (1 h 13 min at 8 threads). The ECO's
1,513 new buffers raised global routing's overflow from 129 to 631 (M2 190,
M3 8, M4 410, M5 23) and its wire from 763,994 to 812,955 um. Detailed
routing fell from 57,277 violations after its first iteration to 26,134,
25,343, 8,256, 5,051, 3,893, 2,956, 2,514, 2,148, 1,500 and 1,056 after
iteration 10, against 190 on the first route.

The reroute's own extraction gave setup -373.7 ps, hold -3.1 ps and 750
pins over the slew limit: worse in setup than the route before the ECO
(-340.2 ps), as in run R18. The repair's buffers go where placement
estimates want them, and routing every net again from that placement lays
long wires on other tracks, so the estimate that the repair closed on does
not hold for the new wires. Hold kept most of its repair (-79.8 to -3.1 ps).

5. Sign-off run
===============

``signoff run signoff/spe_slice.toml -j 8 --record``, whole, both modes,
every corner: SIGNOFF FAIL, 13 minutes.

==============  ============================================================
Check           Result
==============  ============================================================
structure       two drivers on scan_out[1] in the netlist (section 6)
equiv           2 registers and 8 memory inputs differ from the synthesized
                netlist (section 6)
rtl, gatesim    fail from the same netlist defect
slack           setup -373.7 ps at SS (1,835 of 20,844 endpoints), -100.8
                ps at TT, met at FF; hold -3.1 ps at FF (2 endpoints)
electrical      730 pins over the slew limit at SS (worst 1.136 ns), 2 over
                the capacitance limit
clocks          pass; the pending row for the clock slew is removed
routing         966 violations in 24 rule items, 891 of them between x =
                40 and 60 um
drc             7 rules (V1.S.3 69, M4.AUX.3 26, M4.S.1 24, M4.S.2 20,
                V4.S.1-2-3 6, M5.S.2 2, V3.S.2 2); R18: 15 rules
lvs             107 shorts (R18: 222 and 4 missing wires)
ir              0.743% VDD, 0.871% VSS against 0.5% (R18: 1.56%, 1.58%)
others          lock, grid, placement, size, macros, crossings, design,
                parasitics, corners, coverage, bench, exceptions,
                constrained, sdc, power, mutants: pass
==============  ============================================================

The slice's scan shift check (``make scan-sim LEVEL=spe_slice``) did not
build its testbench on this netlist.

6. The netlist defect
=====================

The clock tree stage's scan reorder (``flow/scan_reorder.tcl``) moves each
chain's end to the chain's new last flop. On this placement a repair buffer
drove a net that carried both the port scan_out[1] and a buffer to
functional logic, and that net bore the port's name. The reorder took the
port off it, and the net kept its name and its load. In the database the
two nets stay apart, but in the written netlist the net named scan_out[1]
is the port: the repair buffer and the new last flop both drive it, and the
functional logic behind the old net reads the port's value. The sign-off
command's equivalence check on each stage's database located it: the
placed database passes, the tree's fails. The reorder now renames such a
net; on this run's placed database the old script leaves a second driver
of scan_out[1] in the written netlist and the new one does not. The layout
itself is not affected, but the slice is rebuilt from its clock tree with
the fix before the top uses it.

7. What it showed
=================

The outline for 53% routes: 190 violations on the first route against
2,849, static drop down to 0.74% and 0.87% from 1.56% and 1.58% (still over
the slice's 0.5%), and pins clear of the straps. Timing does not close. The estimates after the tree (-60.8 ps,
hold +7.8 ps) miss the routed figures by 280 ps of setup and 88 ps of hold,
because long nets and clock leaves are routed on M2 and M3, and the ECO's
repair again did not survive routing every net anew (-340.2 ps routed,
-16.4 ps repaired on estimates, -373.7 ps rerouted). ``runs/spe_slice.png``
is this run's final database.

8. Next
=======

- Rebuild the slice from its clock tree with the reorder's fix.
- Route only the nets that the ECO changes, on the first route's wires.
- Estimate clock and long signal nets on the layers that the router uses,
  or steer them to M4 and M5, so that the tree stage's repair sees the
  routed delays.
