.. ----------------------------------------------------------------------------
.. r30_top_final_views.rst: record of the top on the routed slice's views
.. ----------------------------------------------------------------------------

=================================================================
R30: top on the routed slice's views, repaired at global routing
=================================================================

1. What was run
===============

The top from synthesis on the views of run R27's final database (LEF and
one Liberty file per corner, each written in a session of its own): its
synthesis, floorplan and placement came from a make call on the stage
files in the build of runs R27 and R28, which rebuilt them once R27's final
views stood (the same committed flow). Then, stage by stage through the
flow engine at 8 threads, beside the slice's runs:

- the tree stage, unchanged;
- global routing with the repair of setup and hold on the global routes'
  parasitics and resistance-aware routing, as the slice has done since run
  R25 (``TOP_SKIP_INCREMENTAL_REPAIR = 0``); run R28 had routed the top
  without it;
- detailed routing, bounded at iteration 6;
- the threshold-voltage ECO of run R29 on the detailed router's database
  (flow/route_vt_eco.tcl, then flow/route_vt_apply.tcl), in a copy of the
  build, then fill, the final report and the GDS with R29's slice merged in.

The top before the ECO also went to its final report and GDS, and its
sign-off run was stopped after its timing, routing, LVS and IR checks when
the ECO's database was ready. Then ``signoff run signoff/spe.toml -j 8
--record`` (whole) on the top after the ECO, with the slice's views of
R29 (the same LEF as R27's; Liberty from R29's final database), the
project's own checks and the picture (``runs/spe.png``). ``make
bump-sources`` on the final database wrote the same feed points as before.

2. Flow figures
===============

Tree stage (15 min 11 s): 32 bands of 23.6 um, 69 nets for the tree
builder, 187 tap and delay buffers; reference 1,070.1 ps (slice latency
485.1 ps of R27's final views; R28: 1,035.3 ps and 446.3 ps of the
tree-stage views), register tap medians 1,052.8 to 1,083.3 ps. The scan
reorder left 17 chains with 967 steps between leaves and removed 41
buffers. Hold repair inserted 1,620 buffers; after the slew repair the
estimate read setup -275.6 ps and hold -22.8 ps (R28: -238.1 and -15.1
ps).

Global routing (44 minutes): total overflow 546 (M2 235, M4 257, M6 54;
R28: 576), the first route 11 min 19 s and the repair 22 min 21 s. On the
global routes' parasitics the setup repair worked through the worst tenth
of 1,368 failing endpoints: total negative slack from -95.7 ns to -2.7 ns
(123 endpoints left), 499 cells resized (473 of them to a faster
threshold), 23 buffers inserted and 29 removed. Its worst figure, -210.8
ps into the timebase's reset synchronizer's scan input, belongs to the
flow's scan constraints, which time that input with the scan enable free;
sign-off holds the enable. Hold repair took the worst hold from -92.6 to
-26.4 ps.

Correction (run R31): that reading was wrong. The flow's constraints from
the floorplan on held the top's exceptions without their endpoints, since
the scan swap had rebuilt the flops that they named: set_max_delay 1000
from all of tb_clk, rst_n and tb_rst_n, and set_false_path -hold from the
same. The -210.8 ps is that bound on the scan input's path, and no stage
checked hold on a tb_clk path. The same holds for the last point of
section 5 below.

Detailed routing at 8 threads, 45 min 36 s: 47,911 violations after
iteration 0, then 6,390, 5,239, 286, 17 and 0 after iteration 5 (R28:
44,125, 6,174, 4,667, 120, 1, 0).

Threshold ECO (the flow's constraints, extracted): setup -200.4 ps (the
same scan max-delay endpoint) and total -17.2 ns over 654 endpoints before,
-3.3 ns over 174 after the setup swaps; 375 cells to a faster threshold,
then 27 combinational cells on hold paths (26 buffers, one OR5) to a
slower one, 402 in all; the apply step found every net's wire as routed.
After the hold swaps the analysis session's report read setup -1,637.1 ps
and hold -32.2 ps (the flow's constraints), a setup figure that sign-off
of the applied database does not bear out (section 3); why the session
read it was not found, and the hold step's accept test rests on that
session's incremental timing.

3. Sign-off runs
================

``signoff run signoff/spe.toml -j 8 --record``, whole, both modes, every
corner, on the top after the ECO. The top before the ECO is given where it
differs (its run was stopped after the checks named above).

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -90.6 ps at SS (403 of 28,447 endpoints, 10.3 ns in
                all), the intake's accepted flag into the enable of the
                delay unit's root clock gate, whose clock comes about 600
                ps before its leaves'; then the request rows into slice 7
                (-65.2 ps) and dout_ready (-62.6 ps); TT and FF met. Before
                the ECO -106.3 ps (676 endpoints, 26.8 ns); R28: -164.1 ps
                (1,556, 95.7 ns). Hold -157.9 ps at SS (1 endpoint), -128.1
                ps at TT (2), -113.3 ps at FF (7; before the ECO 18; R28:
                301), all scan_in[0] into the timebase's reset
                synchronizer's scan input, as in R28
electrical      56 pins over the slew limit at SS (worst 0.421 ns), 32 at
                TT, 51 at FF (R28: 456, 344, 391); none over the
                capacitance limit
clocks          clock slew 104 ps at TT at 50 pins of the tb_clk tree (R28:
                166.1 ps at 43); the port registers pass
macros          fails only on the pending row spe:macros, which no longer
                fails and is removed: the top is built on the routed
                slice's LEF
drc             8 rules, 454 markers: V1.S.3 425, M4.AUX.3 8, M4.S.2 6,
                M4.S.1 4, M5.S.2 4, V4.S.1-2-3 4, V3.S.2 2, V2.S.1 1, the
                rules that the slice breaks in its own run (its GDS is
                merged in)
ir              1.836% VDD, 2.048% VSS against 2.5% (R28: 1.997%, 1.516%)
routing, lvs    pass
size            62,177 cells against at most 51,000
levels          the slice's run of R29 is SIGNOFF OPEN
others          lock, grid, placement, design, structure, coverage, bench,
                crossings, equiv, parasitics, power, corners, gatesim, rtl,
                exceptions, constrained, sdc, goals: pass; mutants pass,
                27 of 30 and 17 of 20, the six survivors traced in run
                R28's record
==============  ============================================================

Verdict: SIGNOFF FAIL, about 60 minutes, the failure the stale macros row
alone; with it removed, every failure stands on the pending list. 22
checks pass. Figures of the run (``runs/signoff.csv``): 452.1 mW with the
slices' macros, wire 1,173,119 um.

4. Own checks
=============

Each check ran first on its bad input from tests/cases, which it failed as
it must, then on the final databases, netlists and SPEF of R29 and R30,
by hand with the Makefile's recipes' commands.

==============  ============================================================
Check           Result
==============  ============================================================
SLVT            top 18.85% of 75,933 logic cells (limit 32%; R28:
                18.08%); slice 21.05% of 47,044 (R29)
channels        10.812 um widest (limit 12 um), pass
skew            102.0 ps at SS against 100 ps (R28: 141.6 ps): top
                registers 1,076.5 to 1,171.4 ps (spread 94.9 ps), slice
                registers 1,072.3 to 1,174.3 ps (a slice alone 81.1 ps),
                the top's mean 7.0 ps after the slices' (R28: 46.2 ps
                before); 82.1 ps at FF, pass (R28: 113.5 ps). The FF session
                was ended once by the machine's memory limit beside the
                sign-off run and ran again on its own
flat timing     setup -171.5 ps at SS, the steering unit's request rows into
                slice 7; top to slice -171.5 ps (414 endpoints), slice to
                top -2.5 ps (3), 9,955 failing endpoints in all, most of
                them inside the slices; hold -113.3 ps at FF, scan_in[0]
                into the timebase's reset synchronizer (24 endpoints), top
                to slice +64.7 ps, slice to top -6.9 ps (6) (R28: -190.3
                and -105.3 ps)
scan shift      top: pass, 17 chains (69 top flops, then 5,818 to 5,819
                through the slices), the copy with broken chains caught,
                34 minutes in Icarus; slice: pass (R29)
idle power      40.85% of full load against 15% (70.6 of 172.9 mW,
                standard cells, 35.2 mW of the idle power in the clock;
                R28: 40.8%); the busy window fails as it must
four-state      pass on both synthesized netlists
==============  ============================================================

5. What it showed
=================

- Repair at global routing at the top took its sign-off setup from -164.1
  to -106.3 ps and its slew pins from 456 to 56, and the threshold ECO
  from -106.3 to -90.6 ps with every wire kept.
- Built on the routed slice's views, the top's tree lands its registers
  within 7 ps of the slices' mean, and skew through the hierarchy falls to
  102.0 ps at SS, 2 ps over the bar; what is left is the spread inside each
  slice (81.1 ps) and between the slices' trees.
- The worst setup path now ends at a root clock gate's enable: the gate
  sits where the trunk feeds its 26 bands, 600 ps before the leaves, so its
  enable has 600 ps less than a register's. Next come the request rows
  into the farthest slice along the spine.
- The hold miss at chain 0's scan input is unchanged. The flow's
  constraints time that input as a scan path with a setup miss of their
  own (-210.8 ps), so neither repair adds delay there; sign-off holds the
  scan enable and sees only the hold miss.
