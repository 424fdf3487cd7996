.. ----------------------------------------------------------------------------
.. r50_slice_gaps.rst: record of the gate-level starts and slice gaps
.. ----------------------------------------------------------------------------

=====================================================================
R50: gate-level runs from random starts, and gaps under 18 nm
=====================================================================

1. What was run
===============

Sign-off's gate-level check (``signoff run signoff/spe.toml --only
gatesim``) was run on the top's synthesized netlist with the RTL of
commit 783b5b0 and with that of commit c2fd95e, and the function checks
(design, bench, coverage, mutants) of both levels on the RTL of c2fd95e.
The slice was built on a new machine from a clean build folder at commit
783b5b0 with ``make slice-finish`` at 8 threads, its final GDS was read with
the metal spacing check (scripts/check_spacing.py), and the finished slice
was signed off from a checkout of 783b5b0.

2. Gate-level runs
==================

Sign-off starts each gate-level run from three random states and from all
ones. From the second random start all 12 runs failed at 2 ns, the second
clock edge, on the write queue's overflow assertion in slice 7:

.. code-block:: text

   [2000] %Error: spe_slice_write_queue.sv:173: Assertion failed in spe_tb.dut.u_slices[7].u_slice.write_queue: 'assert' failed.

The reset is synchronous and reaches a slice about five edges after rst_n
falls, and the assertion, enabled by reset low alone, judged the random
start. RTL bench runs from 60 random starts showed the same in the event
and insert queues (11 of 60 failed at 1 or 2 ns). At commit c2fd95e each
assertion is enabled by a flag that starts at 0 and that only the reset
sets; synthesis removes the flag with the assertions.

The table gives the checks before and after the change.

===================================  ====================  ====================
Check                                RTL of 783b5b0        RTL of c2fd95e
===================================  ====================  ====================
Top gate-level runs, synthesized     0 of 12 (seed 2)      12 of 12, every start
RTL runs from random starts          11 of 60 fail         240 of 240 pass
Top bench, coverage                  16 of 16, 100%        16 of 16, 100% of
                                                           1,313 lines, 469 of
                                                           470 branches
Top mutants                          26 of 30, 17 of 20    26 of 30, 17 of 20,
                                                           the same 7 survivors
Slice bench, mutants                 14 of 14, 30 and 20   14 of 14, 30 of 30,
                                                           20 of 20
Slice synthesized cells              42,029                41,602
===================================  ====================  ====================

The final netlists were not run, since no layout of either level has this
RTL. The slice's netlist changes, so its layout starts again from
synthesis.

3. Slice layout at commit 783b5b0
=================================

The build took 64 minutes for the tree stage, 72 for global routing with
its repair and 95 for detailed routing (30 iterations).

=================================  ================
Stage                              R50
=================================  ================
Tree stage setup, end (ps)         -2.60
Tree stage hold, end (ps)          +8.56
Global overflow                    0
Global wire length (um)            761,866
Repair at global routing, setup    -214.5 to -28.8 ps, 237 endpoints
Repair at global routing, hold     -4.6 to +9.9 ps
Detailed routing, violations       35,589 at the first pass, 94 after 13, 8 after 30
Detailed wire length (um)          663,054
=================================  ================

The router ended with 8 violations: one end-of-line pair and one short on
M2, and three M3 spacing violations between a signal net and a VSS via
stack under an M5 supply pair:

.. code-block:: text

   violation type: Metal Spacing
	srcs: net:net12615 net:VSS
	bbox = (71.6250, 78.2830) - (71.6400, 78.2840) on Layer M3
   violation type: Metal Spacing
	srcs: net:net13876 net:VSS
	bbox = (71.6250, 71.8360) - (71.6400, 71.8370) on Layer M3
   violation type: Metal Spacing
	srcs: net:net11313 net:VSS
	bbox = (44.6250, 72.3430) - (44.6400, 72.3770) on Layer M3

4. Gaps under 18 nm
===================

The spacing check read the final GDS of the build (6_final.gds, after the
threshold ECO, which keeps every wire, fill and finish) in 2 min 12 s:

.. code-block:: text

   SPACING M1  PASS  0 places under 18 nm (0 edge pairs) among 1298650 shapes
   SPACING M2  PASS  0 places under 18 nm (0 edge pairs) among 1049501 shapes
   SPACING M3  FAIL  3 places under 18 nm (6 edge pairs) among 1022286 shapes
     M3 gap 15 nm between (44.625, 72.360) and (44.640, 72.360) um
     M3 gap 15 nm between (71.625, 78.288) and (71.640, 78.279) um
     M3 gap 15 nm between (71.640, 71.841) and (71.625, 71.832) um

They are the router's three M3 violations. At each, a VSS via stack's M3
pad (90 x 34 nm) under an M5 supply pair faces a 15 nm piece of a signal
wire 15 nm away. The gap lies between a pad edge of 34 nm and a wire end
of 18 nm, so the flow's deck drops its M3.S.1 marker, and its wider rules
drop theirs where a long edge is near. The three places match, to the
nanometre, those listed for the final GDS of another build of the same
commit, so the flow repeats.

A first reading of the routed database, streamed through DEF without the
cells' shapes, also showed 8 places on M2, each two VIA23 pads of one net
8 nm apart. In the GDS a cell's M2 pin joins each pair, so they are no
fault; a check must read the GDS with its cells.

5. Sign-off
===========

``signoff run signoff/spe_slice.toml -j 8`` on the finished slice took 22
minutes and ended SIGNOFF FAIL, on the record check and on a pending row
that nothing failed under:

=====================  =============================================
Check                  R50
=====================  =============================================
routing                8 router violations (open)
drc                    V1.S.3, 59 markers in 62 of 306 windows (open)
lvs                    1 short, at the router's short on M2 (open)
slack                  setup -103.6 ps at SS (1,458 endpoints), met at
                       TT and FF; hold +0.6 ps at FF (open)
electrical             125 slew pins at SS, 81 at TT, 71 at FF (open)
ir                     0.450% VDD, 0.472% VSS, passing; the row
                       spe_slice:ir is removed
record                 setup -103.6 ps against -48.9 ps recorded;
                       timed_endpoints not recorded (fail)
=====================  =============================================

The routing check lists the three M3 places under Metal_Spacing, from the
router's report, while the drc check passes them. Twenty checks pass.

6. Trial: the violating nets routed again
==========================================

On a copy of the routed database the wires of the seven signal nets in
the router's last violations were removed and ``detailed_route`` run
again (6 threads, up to 30 iterations), as a scripted ECO would. Its first
pass over the die was at 20% after 35 minutes, beside the sign-off run,
and it was stopped, so this fix was not tried through.

7. Not run
==========

The slice's views were not written. No layout with the
RTL of c2fd95e was built, and the top was not built. The cause of the
gaps, the router's last M3 violations beside the VSS via stacks, is not
fixed in the flow.
