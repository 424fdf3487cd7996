.. ----------------------------------------------------------------------------
.. r28_top_spread_slice.rst: record of the top on the slice of run R27
.. ----------------------------------------------------------------------------

=================================================================
R28: top on the slice with its pins spread, routed and signed off
=================================================================

1. What was run
===============

The top from synthesis in the build of run R27, at 7 threads beside the
slice's route, on the views of R27's tree database (one session a corner)::

  make slice-abstract VIEW_STAGE=4_cts
  make top-route VIEW_STAGE=4_cts NUM_CORES=7

then, once R27's slice had its GDS, the flow's final report and the GDS
merge (``do-finish`` and ``do-gds`` of the flow, with the same views),
the slice's views again from its final database, ``signoff run
signoff/spe.toml -j 8 --record`` (whole, both modes, every corner), the
project's SLVT, channel, skew, flat timing and idle power checks, and the
picture (``runs/spe.png``, from this run's final database). It is the
first top built with a port buffer on each scan port (flow/place_prepare.tcl:
chain 0's scan input and output had none).

2. Flow figures
===============

Synthesis, floorplan and placement took 22 minutes.

Tree stage (13 min 36 s): 32 bands of 23.6 um (31 with ungated registers),
68 nets for the tree builder, 167 tap and delay buffers; reference 1,035.3
ps (slice latency 446.3 ps of the tree-stage views), register tap medians
1,019.7 to 1,048.2 ps. The scan reorder left 17 chains with 962 steps
between leaves and removed 41 buffers. Hold repair inserted 1,495 buffers;
after the slew repair the estimate read setup -238.1 ps and hold -15.1 ps
(R26: -264.7 and -8.9 ps).

Global routing (16 min 12 s): total overflow 576 (M2 244, M4 293, M6 39;
R26: 471). Detailed routing at 7 threads, 46 min 25 s: 44,125 violations
after iteration 0, then 6,174, 4,667, 120, 1 and 0 after iteration 5 (R26:
1 after iteration 6).

The flow's final report (extracted, the tree-stage slice views): setup
-164.1 ps at the slow corner among the clk paths (TNS -96,475 ps), 1,571
setup and 325 hold endpoints failing, 456 pins over the slew limit, none
over the capacitance limit. Its worst figure, -209.7 ps, is a max-delay
path of the flow's constraints from scan_in[0] into the scan input of the
timebase's reset synchronizer, which the flow times with the scan enable
free; sign-off, which holds the enable, does not time it. Design area 245,356 um2 (86% of the core, the
eight slices included).

3. Sign-off run
===============

``signoff run signoff/spe.toml -j 8 --record``, whole, both modes, every
corner, on the final views of R27's slice: SIGNOFF FAIL, about 65 minutes (most
of it drc). 20 checks pass. Two of the three failures are pending rows
that no longer fail (routing and lvs pass at the top), and these rows and
the top's route row are removed. The third, macros, is new: the slice's
LEF differs from the one that the top was built with (below). The levels
check ran before the slice's own run had ended and found no report; run
again on its own (``--only levels``) it reads the slice's SIGNOFF OPEN.

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -164.1 ps at SS (1,556 of 28,447 endpoints, 95.7 ns
                in all), the rewrite unit's verdict cookie into the
                verdict's insert row; TT and FF met; chain outputs -74.0
                ps at SS (scan_out[10], 4); hold -144.6 ps at SS (18),
                -116.2 ps at TT (86), -105.4 ps at FF (301), the worst
                scan_in[0] into the timebase's reset synchronizer
electrical      456 pins over the slew limit at SS (worst 0.597 ns), 344
                at TT, 391 at FF; 1 over the capacitance limit (25.3 fF)
clocks          clock slew 166.1 ps at TT at 43 pins of the tb_clk tree
                (R26: 98.7 ps at 21); the port registers pass (R26: one
                of 645 over 50 ps)
routing         pass (R26: 1 violation)
lvs             pass at the top's level, the slices traced to their pins
                (R23: 1 short)
ir              1.997% VDD, 1.516% VSS against 2.5% (R23: 1.83%, 2.04%)
drc             8 rules in 578 of 2,888 windows: V1.S.3 476, M4.AUX.3 8,
                M4.S.2 6, M4.S.1 4, M5.S.2 4, V4.S.1-2-3 4, V3.S.2 2,
                V2.S.1 1, the rules that the slice of R27 breaks in its own
                run (its GDS is merged in)
macros          the slice's LEF differs in 11 obstructions
size            62,177 cells against at most 51,000
levels          the slice's run is SIGNOFF OPEN
others          lock, placement, design, grid, structure, coverage, bench,
                crossings, equiv, gatesim, parasitics, power, corners, rtl,
                exceptions, constrained, sdc, mutants: pass
==============  ============================================================

The worst hold path starts at scan_in[0], whose budget counts from tb_clk's
mean arrival (308 ps at SS). The reset synchronizer's first flop is
clocked at 476 ps, through two long-wire buffers on its branch of the
tb_clk tree (max_length23587, wire23586), so the 48 ps of data path with
the new port buffer miss by 145 ps. The flow's hold repair did not reach it,
and the top has no repair after routing yet.

The slice views of the top's floorplan came from R27's tree database,
whose obstructions end at the core's east edge (x = 177.228 um). The routed
slice's reach 177.347 um: its router laid signal wires in the 1.08 um
margin. The top's route passes routing and lvs with the final slice merged
in, but the top is to be built on the routed slice's views, which also
gives its tree the routed slice's latency.

4. Own checks
=============

Each check ran first on its bad input from tests/cases, which it failed as
it must, then on the final databases, netlists and SPEF of R27 and R28
(the Makefile's recipes, run by hand so that make would not rebuild the
top on the final views).

==============  ============================================================
Check           Result
==============  ============================================================
SLVT share      pass: 18.30% in the slice, 18.08% at the top (limit 32%)
Channels        pass: widest 10.812 um (limit 12 um)
Skew            fail: 141.6 ps at SS, 113.5 ps at FF (limit 100 ps; R26:
                213.3 and 160.9 ps). At SS the top's registers sit at
                1,095.6 to 1,197.6 ps (spread 101.9 ps), the slices' at
                1,136.0 to 1,237.2 ps (a slice alone 81.1 ps, R25's
                147.8 ps), and the top's mean is 46.2 ps ahead of the
                slices', since the top was balanced to the tree-stage
                latency of the slice's views
Flat timing     fail at SS: -190.3 ps, evt_ready into the event unit's
                output register; top to slice -181.3 ps (281 endpoints),
                slice to top -168.8 ps (112); 15,960 endpoints fail, by
                881.4 ns, most of them the slices' own (R19: -456.1 ps)
                fail at FF: hold -105.3 ps, scan_in[0] into the timebase's
                reset synchronizer; 346 endpoints by 3.3 ns; top to slice
                +17.6 ps, slice to top -4.3 ps (1 endpoint) (R19: -87.2
                ps from the slices into the top, 165 endpoints)
Idle power      fail: 40.8% of full load (70.2 of 172.2 mW, standard
                cells; 35.1 mW of the idle power in the clock; R19: 39.6%)
==============  ============================================================

5. Mutant survivors
===================

The whole run's mutant check caught 27 of 30 and 17 of 20, with the same
six survivors as run R23. Each was traced in the RTL, and the bench, as it
stands, was run on the mutated netlist of the check against the design
without the mutant, in all eleven bench runs: with seed 1 for all six,
and with seeds 2 to 4 as well for the five that changed nothing. Five
change no output in any run: the classification's install bit
(server descriptors read the reason only with a fixed verdict, whose reason
already has that bit), the delay gate's enable (power only), the
configuration's candidate reset (the minimum reset of 16 cycles clears the
11-bit register by shifting), the arbiter's background capture (every
step that reads a bank's read register captured it anyway) and the
lookup's held pick (a held key is never also in a slot). The write queue's
bank match adds a second, identical queued write to one slot: every
verdict and event agrees, and only acceptance cycles move (56,288 against
56,228 cycles in the hazards run). The specification bounds neither the
number of queued writes to one slot nor the idle cycles that they cost, so
no test from it can catch this mutant; the bench gained no check.

6. Next
=======

- The top on the routed slice's views (its LEF and latency), then its
  routed ECO: hold at chain 0's scan input and the timebase's synchronizers,
  the evt_ready paths, 456 slew pins.
- The slice: the write queue's gated branches, whose trees share their
  branch points, and the long insert and event queue nets; then a routed
  ECO for the last 144 ps at SS and 3.5 ps of hold.
- The slice's abstract could cover its whole margin with obstructions, so
  that the top never routes where the slice's router may lay wires.
