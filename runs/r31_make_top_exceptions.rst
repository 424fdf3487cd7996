.. ----------------------------------------------------------------------------
.. r31_make_top_exceptions.rst: record of both levels through make, the top
.. with its exceptions kept
.. ----------------------------------------------------------------------------

==========================================================================
R31: both levels through make, the top's exceptions kept through the swap
==========================================================================

1. What was run
===============

``make top-finish VIEW_STAGE=6_final NUM_CORES=8`` in the build of runs
R27 to R30, three times, after three changes to the flow:

- The top's floorplan removes its timing exceptions after the scan swap and
  reads its constraints again (flow/spe/floorplan.tcl). The swap rebuilds
  every flop as a new instance, and an exception that ended at an old D pin
  lost its endpoint: the constraints that the floorplan wrote held
  set_max_delay 1000 and set_false_path -hold from all of tb_clk, rst_n
  and tb_rst_n, with no -to, and every later stage read them. In R30 this
  bound timed chain 0's scan input (-210.8 ps at global routing, where the
  setup repair worked on it first) and removed every tb_clk path from hold
  repair, so sign-off found -157.9 ps of hold there. The earlier records
  put that figure down to the scan enable (R26, R30); both now carry a
  correction.
- scripts/sdc_exceptions.tcl fails a written constraint file in which an
  exception has no endpoint. It runs on the floorplan's file of both levels
  and on the top's after the tree, and it failed on the R30 floorplan's
  file (6 of 6 exceptions without endpoint) and on
  tests/cases/sdc_exception_broadened.sdc (2 of 3), which the test command
  now runs.
- The stage stamps name their files relative to the checkout, and each
  stage's stamp hashes the constraint file that the flow wrote beside its
  input database (the placement's, tree's, global route's, detailed
  route's and ECO's). The first call stopped at once on the paths (the
  stamps of R27 to R30 named the build folder by its resolved path, with
  the same hashes); the second, before the constraint files were hashed,
  went from the top's new floorplan to global routing on R30's tree, since
  the floorplan's database came out byte for byte the same and only its
  constraints differed. That call was stopped in its global routing. The
  slice's stamps were rewritten once to the new form by hand, with the
  hashes of the files that each stage had read and their dates kept, and
  make then found every slice stage up to date.

With no stage run by hand, the second call ran the slice's threshold ECO
(its stamp did not exist: R29's had run through the flow engine), fill,
the final report, the GDS and the three views, then the top's floorplan;
the third ran the top from global placement through the tree, global
routing with repair, detailed routing, the threshold ECO, fill, the final
report and the GDS.

2. Flow figures
===============

Slice. The threshold ECO at 8 threads (38 minutes) read the routed slice as
R29 did: setup -143.9 ps before, -69.5 ps after the setup swaps, 7 hold
swaps, 1,301 cells in all, every net's wire as routed. Its swap list holds
the same 1,301 cells and masters as R29's, and the final database, the
netlist and the LEF and three Liberty views came out byte for byte the same
as R29's, and only the GDS differs, in the date that its header holds.
The slice's sign-off ran again on that GDS (section 3).

Top floorplan (35 s): the same database as R30's; its constraints hold the
six exceptions with their endpoints (the check passes).

Placement: global placement 6 min 12 s, resize 1 min 57 s, detailed
placement 1 min 47 s.

Tree stage (14 min 15 s): 32 bands of 23.6 um, 69 nets for the tree
builder, 178 tap and delay buffers; reference 1,070.3 ps (slice latency
485.1 ps), register tap medians 1,060.5 to 1,086.1 ps. Before repair the
estimate read setup -76.5 ps and hold -140.6 ps: the tb_clk paths are timed
for hold now (R30 read +10.0 ps after its hold repair, with them left
out). The setup repair worked through the worst tenth of 322 failing
endpoints, and hold repair through 1,652 (R30: 1,066); after legalization
the estimate read setup -141.1 ps and hold +2.1 ps, and after the slew
repair -141.1 ps and -28.6 ps (R30: -275.6 and -22.8 ps).

Global routing (27 min 53 s): total overflow 641 (M2 276, M4 310, M6 55;
R30: 546), the first route 9 min 9 s, the repair 10 min 16 s. On the
global routes' parasitics the setup repair worked through the worst tenth
of 677 failing endpoints and ended at -51.3 ps at the delay unit's root
gate enable, total -0.85 ns over 143 endpoints (R30: stuck at -210.8 ps on
the scan input for all 300 iterations); 422 cells resized (391 to a faster
threshold), 21 buffers inserted and 7 removed. Hold repair inserted 244
buffers and took the worst hold from -28.6 to +10.0 ps (R30: -26.4 ps left).

Detailed routing at 8 threads, 39 min 22 s: 46,098 violations after
iteration 0, then 6,591, 5,277, 224, 9, 1 and 1 after iteration 6, where
the bound stops it (R30: 0 after iteration 5).

Threshold ECO (4 minutes; the flow's constraints, now with their
endpoints, extracted): setup -106.9 ps before and after the setup swaps
(total -17.4 ns to -3.1 ns), hold -22.3 ps to -6.9 ps after 18 hold swaps;
421 cells in all, and the apply step found every net's wire as routed.
The session's figures after the hold swaps agree with its figures before
them this time.

Fill, the final report (5 min 28 s; design area 245,441 um2) and the GDS
with the slice merged in. The last call returned 0 after 1 h 52 min; the
slice's part (ECO to views) had taken 46 minutes in the call before it.

3. Sign-off runs
================

``signoff run signoff/spe.toml -j 8 --record``, whole, both modes, every
corner, on the top (22:24 to 23:18, beside the top's scan shift run).

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -106.9 ps at SS (74 of 28,447 endpoints, 0.82 ns in
                all), the intake's accepted flag into the enable of the
                delay unit's root clock gate (a BUFx2 driving 31 fF and an
                OR4 on the way, the gate's clock 653 ps before the flag's);
                then the cookie unit's root gate enable (-41.9 ps) and the
                request rows into slices 7 and 3 (-40.1 to -36.0 ps); TT
                and FF met (R30: -90.6 ps over 403 endpoints, 10.3 ns).
                Hold -10.9 ps at SS (4 endpoints), -8.9 ps at TT (4),
                -10.2 ps at FF (17), din_data[88] into the intake's
                register; chain 0's scan input passes (R30: -157.9, -128.1
                and -113.3 ps there)
electrical      31 pins over the slew limit at SS (worst 0.350 ns), 9 at
                TT, 27 at FF (R30: 56, 32, 51); none over the capacitance
                limit
clocks          clock slew 97.9 ps at TT at 58 pins of the tb_clk tree
                (R30: 104 ps at 50); the port registers pass
routing         fails: 1 M3 spacing violation, VSS and net _050954_ at
                (530.632, 183.043) um, the one the detailed router left
                after iteration 6 (no pending row: R30 had passed)
drc             8 rules, 469 markers: V1.S.3 440, M4.AUX.3 8, M4.S.2 6,
                M4.S.1 4, M5.S.2 4, V4.S.1-2-3 4, V3.S.2 2, V2.S.1 1, the
                slice's rules (its GDS is merged in)
ir              1.55% VDD, 1.55% VSS against 2.5% (R30: 1.84%, 2.05%)
lvs             pass
size            62,177 cells against at most 51,000
levels          fails: no run of the slice's own had judged this slice
                GDS. The make call streamed the slice again, and its GDS
                differs from R29's in the header's date alone; see the
                slice's run below
others          lock, grid, placement, design, structure, macros, coverage,
                bench, crossings, equiv, parasitics, power, corners,
                gatesim, rtl, exceptions, constrained, sdc, goals: pass;
                mutants pass, 27 of 30 and 17 of 20, the same six
                survivors as R28 and R30
==============  ============================================================

Verdict: SIGNOFF FAIL, 54 minutes; failed routing, open size, drc, slack,
clocks, electrical and levels. 22 checks pass. Figures of the run
(``runs/signoff.csv``): wire 1,172,400 um; power 54.2 mW against R30's
452.1 mW, which is R30's less eight times the slice's 49.7 mW: a slice's
power counts from its own run on the same GDS, which this run did not
find.

Then ``signoff run signoff/spe_slice.toml -j 6 --record``, whole, on the
slice's new GDS (20 minutes, beside the own checks): SIGNOFF OPEN, 21 checks
pass, every figure as in R29 (setup -69.5 ps at SS over 1,147 endpoints,
hold -3.5 ps at FF, 200 slew pins, 273 routing violations, 42 LVS shorts,
IR 0.66% and 0.67%, the same DRC rules), and ``runs/signoff.csv`` kept
every slice figure. ``signoff run signoff/spe.toml --only levels --out
build/signoff/spe_levels`` then read the slice's run as OPEN on the same
GDS, so the top's levels item is open, not failed.

4. Own checks
=============

Each check ran first on its bad input from tests/cases, which it failed as
it must, then on the final databases, netlists and SPEF of R31, through
the Makefile's targets (``make reset-sim``, ``scan-sim LEVEL=spe``,
``check-slvt``, ``check-channels``, ``check-skew``, ``check-flat-timing``,
``check-idle-power``). A first call of ``check-skew`` began to route the
top again, since the Makefile's routing bound had been raised to 10 after
the sign-off run; it was stopped within four minutes, before it wrote
anything but the stage's stamp, which was set back, and the checks ran
with ``TOP_DRT_ITERATIONS=6``, the bound that built R31.

==============  ============================================================
Check           Result
==============  ============================================================
SLVT            top 18.90% of 75,519 logic cells (limit 32%; R30: 18.85%);
                slice 21.05% (R29, the same database)
channels        10.812 um widest (limit 12 um), pass
skew            114.6 ps at SS against 100 ps (R30: 102.0 ps): top
                registers 1,006.3 to 1,115.0 ps (spread 108.7 ps; R30:
                94.9 ps), the earliest u_delay.data[602], below the delay
                unit's root gate; slice registers 1,021.8 to 1,120.8 ps (a
                slice alone 81.1 ps); the means 0.3 ps apart. 78.9 ps at
                FF, pass (R30: 82.1 ps)
flat timing     setup -158.7 ps at SS, the steering unit's request rows into
                slices 7 and 3; top to slice -158.7 ps (424 endpoints),
                slice to top -2.7 ps (3), 9,647 failing endpoints in all,
                most of them inside the slices; hold -15.6 ps at FF at
                din_data[88] (45 endpoints), top to slice +66.2 ps, slice
                to top -8.2 ps (11) (R30: -171.5 ps setup, hold -113.3 ps
                at chain 0's scan input)
scan shift      top: pass, 17 chains (69 top flops, then 5,818 to 5,819
                through the slices), the copy with broken chains caught, 31
                minutes in Icarus beside the sign-off run
idle power      40.85% of full load against 15% (70.6 of 172.9 mW,
                standard cells, 35.2 mW of the idle power in the clock;
                R30: 40.85%); the busy window fails as it must (101.61%)
four-state      pass on both synthesized netlists (the same as R30's)
==============  ============================================================

5. What it showed
=================

- With the exceptions kept, the flow repairs the tb_clk paths for hold,
  and chain 0's scan input passes at sign-off (R30: -157.9 ps). The setup
  repair at global routing no longer spends its iterations on a bound
  that could not be met, and the top's failing endpoints fell from 403
  (10.3 ns) to 74 (0.82 ns), its slew pins from 56 to 31 at SS.
- The worst setup slack is 16 ps worse than R30's, at the same path: the
  enable of the delay unit's root clock gate, whose clock arrives 653 ps
  before that of the flag that launches it, through a BUFx2 on 31 fF and
  an OR4. Neither repair resized that path. The cookie unit's root gate
  is second. Giving these gates a later clock (gates nearer their leaves)
  or their enables a register beside them is the next step there.
- Skew through the hierarchy at SS rose from 102.0 to 114.6 ps with the
  new placement and tree: the top's own registers now spread over 108.7 ps
  (R30: 94.9 ps), the earliest in the delay unit below its root gate, while
  the means of top and slices lie 0.3 ps apart. At FF it passes (78.9 ps).
- Driving the slice's last stages through make reproduced R29's database
  and views byte for byte, but not its GDS, whose header holds the date of
  writing. The top's check of its levels then found no slice run on that
  GDS, and the top's stage stamps count the slice's GDS by its bytes.
- The second make call showed that a stage stamp on the database alone
  misses a change of the constraints that the flow writes beside it; the
  stamps now hash both.
- The routing bound of 6 iterations, clean in R30, left one violation
  here; it is 10 since.
- The analysis session of the threshold ECO, run again on R30's routed top
  with each hold trial logged, jumped from -200.4 ps to -1,637.1 ps at one
  trial, an AO21 on the slice port net ins_cookie[3] moved to a slower
  threshold, and stayed there after the trial was undone. The same swap
  and undo on their own, on the same extracted parasitics, with or without
  a repair pass before them, left -200.4 ps, so the cause is still not
  found. In R31's own ECO the session's figures after the hold swaps
  agreed with its figures before them.
