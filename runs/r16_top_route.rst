.. ----------------------------------------------------------------------------
.. r16_top_route.rst: record of the top's first route, GDS and sign-off run
.. ----------------------------------------------------------------------------

=========================================================
R16: top routed on the routed slice's views, GDS, signoff
=========================================================

1. What was run
===============

``make top-finish VIEW_STAGE=6_final`` on the slice's views from its routed
database (run R13), then ``signoff run signoff/spe.toml -j 8 --record``, and
the project's own checks. Synthesis gave the same netlist as before, but the
floorplan now takes the slice views into its inputs (the slice's LEF goes
into the database, and every later stage times against its Liberty
views), so the top ran again from its floorplan.

Global routing of the top stops its extra iterations after ten (run R14
spent 1 h 30 of its 1 h 47 in thirty), and detailed routing is a stage of
its own, bounded at iteration 1 in this run so that the GDS and the
sign-off run came first.

2. Flow figures
===============

======================================  =========================================
Figure                                  Value
======================================  =========================================
Floorplan and placement                 11 minutes; 229,384 um2 of cells, 86% of
                                        the core outside the slices
Clock balance                           reference 1,026.3 ps (the slices' clock
                                        pins), 3 buffers, branch medians within
                                        -7.0 to +11.3 ps of it
Setup, hold before the tree's repair    -104.9 ps, -161.3 ps (SS, placement)
Repair on the tree                      27 setup buffers, 37 hold buffers
Setup, hold after the tree's stage      -462.6 ps, +2.9 ps
Global routing                          12 min 24 s, total overflow 741 (M2 271,
                                        M4 390, M6 80), 1,347,938 um; setup
                                        -490.4 ps with its parasitics
Detailed routing                        45,315 and 6,214 violations after
                                        iterations 0 and 1, 13 and 12 minutes
                                        at 9 threads
Final report (SS, one SPEF)             setup -432.4 ps, TNS -156,980 ps
======================================  =========================================

The worst setup path runs from the ``dout_ready`` port into the output
buffer's data registers through hold cells (four to five HB4xp67, about 600
ps at SS) that the hold repair put on the shared enable and on the
registers' data inputs. The hold that they repair comes from the registers'
clock arrival against the port budget's reference and from register to
register paths into the same inputs (``u_rewrite.verdict_stage`` to
``u_outbuf.dout_data``).

3. Sign-off run
===============

``signoff run signoff/spe.toml`` ran whole (both modes, SS, TT and FF).
The first attempt stopped being useful at ``grid``: the top had no
``[power] sources``. They are now generated from the database at the bump
sites of the specification (``make bump-sources``, 105 VDD and 98 VSS
bumps, 630 and 280 feed points on the M9 straps), and the run was started
again.

Verdict SIGNOFF FAIL (run with ``--record``, figures in ``runs/signoff.csv``).
Passed: lock, placement, grid (with the feed points), structure, design,
macros, bench (15 of 15), coverage (100% of lines and branches),
parasitics, corners, exceptions, constrained, sdc, mutants (90% of all,
85% of control), goals. Not applicable: frozen, antenna, rebuilt, faults.

==============  ============================================================
Check           Misses
==============  ============================================================
size            62,177 logic cells against at most 51,000
crossings       99 crossings without an entry (listed since, from the
                drafts)
equiv           25 registers (section 4) and the 16 slice scan inputs
gatesim         every run of the final netlist fails (section 4)
rtl             567 registers' next states differ from the RTL; 386 RTL
                and 624 netlist registers have no partner
electrical      773 pins over the slew limit at SS, worst 0.655 ns
slack           setup -412.4 ps SS (1,846 endpoints), -134.4 ps TT; hold
                -91.9 ps SS, -132.8 ps TT, -155.1 ps FF (1,048 endpoints)
clocks          port registers up to 251 ps from the mean arrival at SS
                (50 ps allowed), clock slew 183.9 ps at TT at 78 pins
routing         5,621 router violations
drc             17 rules in 548 of 2,738 windows: 482 M4.AUX.3, 386
                V1.S.3, 370 M4.S.1, 218 M4.S.2, 86 M5.AUX.3 and others
lvs             278 shorts, VDD to VSS among them
power, ir       not run: the workload failed on the final netlist
levels          the slice's own run fails (run R13)
==============  ============================================================

The whole run took about an hour at 8 cores, drc 58 minutes of it.

4. The equivalence failure
==========================

``equiv`` found 25 registers whose next state differs from the synthesized
netlist (the upper bits of the timebase counter and of its Gray copy, and
one output buffer bit), and the gate-level simulation of the final netlist
fails every run. The same check on the placed database passes and on the
clock tree database fails, so the clock tree stage changed the function.
Comparing the two databases' fan-in of ``u_timebase.count_q[20]`` found a
gate (``_104844_``) whose input took ``u_timebase.gray[3]`` in place of
``u_timebase.count_q[20]``: the scan reorder moved the input of the buffer
at the end of a chain to the new last flop, and that buffer, which repair
had put there, also drove the old last flop's functional loads. The
reorder now leaves such a buffer to its loads and moves the scan output or
the slice's scan input itself (``flow/scan_reorder.tcl``), and the top ran
again from its clock tree (run R17). The slice's reorder did not meet the
case (its equivalence check passed in run R13).

The 16 slice scan inputs that differ are the scan chains' own connections,
which the synthesized netlist ties off; they are compared with scan enable
low.

5. Own checks
=============

On run R16's final netlists and parasitics (``make check-physical``), each
check first failing on its bad input as it must:

==================  ======================================================
Check               Result
==================  ======================================================
SLVT share          pass: 18.34% of the top's 73,647 logic cells, 15.95%
                    of the slice's
Channels            pass: widest 10.836 um between slices (12 um allowed)
Clock skew          fail: 457.2 ps at SS against 100 ps. The top's
                    registers spread 377.2 ps (1,041 to 1,418 ps, the
                    output buffer's latest), each slice's 104.1 ps, and
                    the top's registers sit 123.8 ps from the slices'
Flat timing         fail: setup -781.8 ps at SS, from the top's event
                    ready into a slice's event queue; 855 endpoints fail
                    from the top into the slices and 113 back. Only the
                    slow corner ran: the make rule stopped at its first
                    failure, and now runs every corner
Idle power          fail: 66.8 mW idle against 167.5 mW at full load,
                    39.9% against 15% (standard cells; the idle window
                    is from the aging run, 2,499 cycles); of the idle
                    power 32.2 mW is the clock's
Four-state reset    pass on both synthesized netlists
==================  ======================================================

The skew check's bad input (a slice made late) fails at the same 457.2 ps
as the design does, since the design's own worst pair lies in the top: it
still fails, but no longer because of the edit.
