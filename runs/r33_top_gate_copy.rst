.. ----------------------------------------------------------------------------
.. r33_top_gate_copy.rst: record of the top with the root gates' enable
.. register beside the gates
.. ----------------------------------------------------------------------------

=====================================================================
R33: the top with a copy of the acceptance register beside its gates
=====================================================================

1. What was run
===============

The top from synthesis to GDS through ``make top-finish VIEW_STAGE=6_final``
at 8 threads, in a build of its own that started from a copy of the
slice's build of runs R29 to R32 (its stamps matched, and no slice stage
ran), after three changes:

- RTL (a change after the freeze, with its reason from run R31's sign-off
  timing report): ``spe_accept_copy`` holds a copy of the intake's
  acceptance register and drives only the enables of the top's two root
  clock gates. In R31 the intake's own register, 215 um west of the gates
  and with eight loads, reached the delay line's gate enable at -106.9 ps
  and the cookie unit's at -41.9 ps at SS: the gates take their clock from
  the trunk root, about 650 ps before the registers' clock. Every other
  term of the two enables met with 49 ps or more (a query of R31's final
  database). The module is instantiated with keep_hierarchy, which keeps
  synthesis from merging the two registers.
- flow/spe/clock_trunk.tcl moves the copy beside the gates before the
  tree is built; the detailed placement after the tree legalizes it. The
  global placer had left it beside the intake's register, 93 um west of
  the gates.
- The top's threshold ECO keeps its hold buffers (flow/spe/route_vt_eco.tcl,
  which runs the shared script with every HB cell marked dont-touch). Its
  first run in R33 stopped at the shared script's own check: the resizer's
  threshold swap had taken three hold buffers (HB4xp67_ASAP7_75t_R) for a
  variant of BUFx4_ASAP7_75t_SL, a cell of another size. R31's and R32's
  tops had no hold buffer on a failing setup path.

A first start with the top's hold margin raised from 10 to 30 ps, meant
for the descriptor inputs' hold, was stopped in its tree stage: its hold
repair found 15,711 endpoints under the margin (R31: 1,652 under 10 ps)
and was still at -64.9 ps after 3,040 iterations. The margin stayed at
10 ps.

The function checks ran on the new RTL first (``signoff run
signoff/spe.toml --only lock,design,bench,coverage,mutants``): design,
coverage (100% of lines and branches), bench (15 of 15) and mutants pass.

2. Flow figures
===============

Synthesis 1 min 35 s, floorplan 40 s; global placement 12 min 3 s, resize
2 min 16 s, detailed placement 1 min 57 s.

Tree stage (19 min 10 s): 32 bands of 23.6 um, 68 nets for the tree
builder, 196 tap and delay buffers; reference 1,072.1 ps, register tap
medians 1,058.4 to 1,092.4 ps. The setup repair ended at -13.6 ps and hold
repair at +10.0 ps (1,059 endpoints); after legalization and the slew
repair the estimate read setup -7.6 ps and hold -4.0 ps (R31: -141.1 and
-28.6 ps). On that database the gate enables read +38.0 ps (delay line)
and +55.7 ps (cookie unit) on placement estimates, both from the copy.

Global routing (39 min 36 s): total overflow 657 (R31: 641). The setup
repair ended at -52.0 ps at an output register of the output buffer,
-2.10 ns over 356 endpoints; hold repair took 328 endpoints to +10.0 ps.

Detailed routing at 8 threads, 54 min 39 s: 46,468 violations after
iteration 0, then 6,887, 5,530, 165 and 0 after iteration 4.

Threshold ECO (the top's session, 1,692 hold buffers kept): setup -91.7
ps routed, -40.8 ps after the setup swaps (total -10.5 ns to -1.70 ns),
hold -12.4 ps to -3.8 ps after 5 hold swaps; 459 cells in all, and
nothing else changed.

Fill, the final report and the GDS with the slice merged in; the second
``make top-finish`` call, after the change to the threshold ECO, redid the
top from the ECO only.

3. Sign-off runs
================

The slice: ``signoff run signoff/spe_slice.toml -j 3`` on the same
database and GDS in this build: SIGNOFF OPEN, 22 checks pass, the same
open items and figures as R29, R31 and R32.

The top: ``signoff run signoff/spe.toml -j 8 --record``, whole, both
modes, every corner (05:24 to 06:39):

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -40.4 ps at SS (68 of 28,449 endpoints, 0.73 ns in
                all), u_steer.req_row_a[5] into slice 7's request row, the
                steering unit's rows into the farthest slices first; TT and
                FF met (R31, R32: -106.9 ps over 74 endpoints, 0.82 ns, at
                the delay line's gate enable). Hold -6.6 ps at SS and -3.4
                ps at TT at scan_in[3] into a verdict register's scan input
                (2 endpoints), -12.4 ps at FF at din_data[11] into the
                intake's register (5 endpoints) (R31: -10.9, -8.9 and
                -10.2 ps at din_data[88])
electrical      75 pins over the slew limit at SS (worst 0.422 ns against
                0.32 ns), 19 at TT, 28 at FF (R31: 31, 9, 27); none over
                the capacitance limit
clocks          clock slew 147.7 ps at TT at 40 pins of the tb_clk tree
                (R31: 97.9 ps at 58); the port registers pass
routing         pass: 0 violations, 0 shorts, 0 opens
ir              1.87% VDD, 2.17% VSS against 2.5% (R32: 1.84%, 2.05%)
lvs             pass
drc             8 rules, 461 markers: V1.S.3 432, M4.AUX.3 8, M4.S.2 6,
                M4.S.1 4, M5.S.2 4, V4.S.1-2-3 4, V3.S.2 2, V2.S.1 1, the
                slice's rules (R32: 469)
size            62,180 cells against at most 51,000
levels          open: the slice's run on the same GDS is OPEN
record          N/A: the run wrote its 19 figures to runs/signoff.csv
                (--record), among them power 452.2 mW with the slices
others          lock, grid, placement, design, structure, macros, coverage,
                bench, crossings, equiv, parasitics, power, corners, rtl,
                exceptions, constrained, sdc, gatesim, goals: pass;
                mutants pass, 26 of 30 and 17 of 20 (R31: 27 of 30), with
                seven survivors: R30's six and a new one, the acceptance
                copy stuck at 1, which keeps both root gates open (power
                only; no bench check watches the gates)
==============  ============================================================

Verdict: SIGNOFF OPEN, 75 minutes; open size, drc, slack, clocks,
electrical and levels; 23 checks pass and none fails.

4. Own checks
=============

Each check ran first on its bad input, which it failed as it must, then on
R33's final databases, netlists and SPEF, through the Makefile's targets,
beside the sign-off run. The first skew session was ended by the kernel's
memory limit while it read its bad input (its out-of-memory score was
raised on purpose, so that the sign-off run beside it would survive); the
check ran again after the sign-off run.

==============  ============================================================
Check           Result
==============  ============================================================
SLVT            top 19.04% of 75,347 logic cells (limit 32%; R31: 18.90%);
                slice 21.05%
channels        10.812 um widest (limit 12 um), pass
skew            99.3 ps at SS, pass (limit 100 ps; R31 and R32:
                114.6 ps): top registers 1,106.6 to 1,179.1 ps (spread 72.5
                ps), slice registers 1,084.3 to 1,183.6 ps (99.3 ps; a
                slice alone 81.1 ps), the means 6.8 ps apart; the late
                slice fails (244.8 ps); 78.7 ps at FF, pass (R31 and R32:
                78.9 ps)
flat timing     setup -292.8 ps at SS, u_steer.req_row_b[4] into slices 7
                and 3 (430 top-to-slice endpoints), then req_row_a[5] at
                -132.4 ps; slice to top -3.8 ps (3 endpoints); 9,629
                failing endpoints in all, most inside the slices (R31 and
                R32: -158.7 ps); hold -14.7 ps at FF at din_data[11]
                (16 endpoints), top to slice +57.2 ps, slice to top -2.4
                ps; the late clock fails
scan shift      top: pass, 17 chains (69 top flops, then 5,818 to 5,819
                through the slices), the copy with broken chains caught
                (40 minutes in Icarus)
idle power      its run on R33's netlists had not ended when this
                record was written (the busy window and the idle window
                were read; R31: 40.85%)
four-state      pass on both synthesized netlists
==============  ============================================================

5. What it showed
=================

- The copy of the acceptance register clears the root gates' enables from
  the top of the list: the worst setup at sign-off moved from -106.9 ps at
  the delay line's gate to -40.4 ps at the request rows into the farthest
  slices, with 68 failing endpoints. The gate itself still reads -10.7 ps
  in the flow's extracted session: the tree stage moved the register but
  not the inverter and buffer that synthesis and placement had put behind
  it, 93 um west, so the enable goes out to them and back. Moving the
  register's whole fan-out cone beside the gates is the next step.
- A new placement moved the top's worst paths: the flat session reads
  -292.8 ps on one request-row bit into slices 7 and 3, where the top's
  own run, against the slice's Liberty view, reads -40.4 ps on another;
  the two sessions time the slice's inputs differently (the top's run
  against the slice's Liberty view, the flat session through the slice's
  own netlist and wires to its registers), and the flat figure is the one
  that counts across the hierarchy.
- Slew pins at SS rose from 31 to 75 and the timebase's clock slew from
  97.9 to 147.7 ps: the timebase's 69 registers lie spread over 378 um of
  the spine (x = 2.3 to 380.2 um; 382 um in R31), and the tree builder
  gives their net no leaf buffer (average sink wire 583.5 um in R33's tree
  stage, 413.5 um in R31's). A placement region for
  the timebase is the likely fix.
- Hold at the descriptor inputs still misses at FF (-12.4 ps); a margin of
  30 ps for every path is far too wide (15,711 endpoints at the tree
  stage), so those paths need a repair of their own that watches their
  setup.
- Skew through the hierarchy meets its 100 ps at both corners (99.3 ps at
  SS, 78.7 ps at FF; R31: 114.6 ps at SS): the top's registers now lie
  within 72.5 ps, and the slices' own spread sets the figure. Its pending
  row is removed.
- The threshold ECO's own check did its work: it stopped the stage when
  the resizer took hold buffers for a faster cell of another size, and the
  top's session now keeps them.
