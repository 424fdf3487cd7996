.. ----------------------------------------------------------------------------
.. r34_top_tree_estimate.rst: record of the top with its tree stage's repair
.. on routed wire figures
.. ----------------------------------------------------------------------------

==================================================================
R34: the top with routed wire figures in its tree stage's repair
==================================================================

1. What was run
===============

The top from its tree stage to GDS through ``make top-finish`` at 8 threads,
on run R33's placement and slice views (build of R33), after four changes
that R33's reports called for:

- The timebase's registers get band taps on a trunk of their own, fed from
  the tb_clk port (flow/spe/clock_trunk.tcl). In R33 the tree builder gave
  their net no leaf buffer, and sign-off read a clock slew of 147.7 ps at TT
  at 40 of their pins against 60 ps. The trunk covers only the bands that
  hold timebase registers (4 of 32 here).
- The acceptance copy's inverter and the placement buffer after it go
  beside the root gates with the copy. In R33 only the register moved, and
  the delay line's gate enable read -10.7 ps in the flow's extracted
  session, the enable going 93 um west and back.
- The tree stage's repair estimates signal wires at the routed figures of
  R33's long nets (flow/spe/clock.tcl). R33's repair there ended at -7.6 ps
  on placement estimates, and the same paths read -148.8 ps at global
  routing. Its extracted signal nets of 100 um or more (4,240) held 0.196 fF
  and 27.2 ohm per routed um and were routed 10% longer than their pins'
  bounding box, so the repair takes 0.216 fF and 29.9 ohm per um of the
  estimate, against the platform's 0.173 fF and 32.3 ohm.
- The hold repair at global routing lowers the clk inputs' minimum delays
  by 30 ps and restores them afterwards (flow/spe/route_prepare.tcl): in
  R33 the descriptor inputs lost about 30 ps of hold between that stage's
  estimate and the extracted route. The sign-off constraints are unchanged.

The message IDs of the copy's move now differ from those of
clock_taps.tcl.

2. Flow figures
===============

The table compares the stages with R33's, on the same placement.

========================================  ==============  ==============
Figure                                    R33             R34
========================================  ==============  ==============
Tree stage, setup before repair (ps)      -106.3          -194.0
Tree stage, setup after repair (ps)       -13.6 (63)      -58.0 (638)
Tree stage, after the slew repair (ps)    -7.6 / -4.0     -58.5 / -25.3
Slew repair buffers                       984             1,518
Global routing overflow                   657             624
Global routing, setup at start (ps)       -148.8 (954)    -122.8 (422)
Global routing, setup after repair (ps)   -52.0 (356)     -22.0 (123)
Detailed routing, clean after iteration   4               7
Threshold ECO, setup routed (ps)          -91.7           -73.2
Threshold ECO, setup after swaps (ps)     -40.8           -24.8
Threshold ECO, hold in its session (ps)   -3.8            -17.8
Cells swapped by the ECO                  459             222
========================================  ==============  ==============

Setup figures are worst slack at SS with the failing endpoints in brackets
where the log gives them. The tree stage took 21 min, global routing 37 min
43 s, detailed routing 54 min 34 s (47,738 violations after iteration 0,
then 6,774, 5,610, 189, 9, 1, 1 and 0); the flow's design area is 245,582
um2 with the slices (R33: 245,446 um2).

The tree stage moved the copy with two cells (an inverter and a placement
buffer), and the timebase trunk fed 4 bands; the tap delays were the same as
R33's (196 buffers, reference 1,072.1 ps). At global routing the hold repair
with the lowered input delays covered 244 ports and took 609 endpoints to
+10.0 ps with 232 hold buffers.

3. Sign-off run
===============

``signoff run signoff/spe.toml -j 8 --record``, whole, both modes, every
corner, on the slice's sign-off run of R33 (the same slice GDS):

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -24.8 ps at SS (28 of 28,449 endpoints, 0.23 ns in
                all), u_steer.req_row_b[2] into slices 7 and 3; TT and FF
                met (R33: -40.4 ps over 68 endpoints, 0.73 ns). Hold met at
                SS, -2.0 ps at TT (3 endpoints) and -6.7 ps at FF (5
                endpoints) from the intake's register into the delay line's
                (u_intake.accepted_data[114] to u_delay.data[114]); the
                descriptor inputs meet hold (R33: -12.4 ps at FF at
                din_data[11])
clocks          every clock item passes, the timebase's slew among them (R33:
                147.7 ps at TT at 40 pins); the item fails only on the
                pending row that matched R33's miss, which is removed
electrical      107 pins over the slew limit at SS (worst 0.414 ns against
                0.32 ns), 75 at TT, 91 at FF (R33: 75, 19, 28); none over
                the capacitance limit
drc             8 rules, 452 markers: V1.S.3 423, M4.AUX.3 8, M4.S.2 6,
                M4.S.1 4, M5.S.2 4, V4.S.1-2-3 4, V3.S.2 2, V2.S.1 1, the
                slice's rules (R33: 461)
ir              1.95% VDD, 2.20% VSS against 2.5% (R33: 1.87%, 2.17%)
size            62,180 cells against at most 51,000 (the synthesis netlist,
                unchanged)
levels          open: the slice's run on the same GDS is OPEN
record          N/A: the run wrote its 19 figures to runs/signoff.csv
                (--record), power 452.4 mW with the slices
others          lock, design, placement, grid, structure, coverage,
                crossings, macros, bench, equiv, gatesim, parasitics,
                power, corners, ir, rtl, routing, lvs, exceptions,
                constrained, sdc, mutants: pass
==============  ============================================================

Verdict: SIGNOFF FAIL, 90 minutes, on one item: the pending row written
for R33's timebase clock slew matched nothing, because every clock item
now passes. The row is removed. Open: size, drc, slack, electrical and
levels; 23 checks pass.

4. Own checks
=============

Each check ran first on its bad input, which it failed as it must, then on
R34's final databases, netlists and SPEF through the Makefile's targets;
skew, flat timing and idle power ran one after another once the sign-off
run had ended.

==============  ============================================================
Check           Result
==============  ============================================================
SLVT            top 18.85% of 76,090 logic cells (limit 32%; R33: 19.04%)
channels        10.812 um widest (limit 12 um), pass
skew            109.1 ps at SS, fail (limit 100 ps; R33: 99.3 ps): top
                registers 1,093.7 to 1,149.6 ps (spread 55.8 ps; R33:
                72.5 ps), each slice 81.1 ps, the slice columns' means
                1,100.3 to 1,128.3 ps (R33: 1,119.6 to 1,137.7 ps); 88.0
                ps at FF, pass (R33: 78.7 ps)
flat timing     setup -136.9 ps at SS, u_steer.req_seq[0] into slices 7
                and 3 (346 top-to-slice endpoints; R33: -292.8 ps, 430),
                then the verdict unit's insert rows at -131.9 ps; 9,538
                failing endpoints in all, most inside the slices; hold -6.7
                ps at FF from the intake's register into the delay line's
                (13 endpoints; R33: -14.7 ps at din_data[11]), top to
                slice +55.8 ps, slice to top +8.0 ps
scan shift      top: pass, 17 chains (69 top flops, then 5,818 to 5,819
                through the slices), the copy with broken chains caught
four-state      pass on both synthesized netlists
idle power      not ended when this record was written (R31: 40.85%)
==============  ============================================================

5. What it showed
=================

- The tree stage's repair on routed wire figures found the long paths at
  the stage where their cells can still move: it began at -194.0 ps over
  1,046 endpoints where R33's began at -106.3 ps over 414, and global
  routing then started at -122.8 ps over 422 endpoints instead of -148.8
  ps over 954. Sign-off's setup miss fell from -40.4 ps over 68 endpoints
  to -24.8 ps over 28, all of them the steering unit's request rows into
  the farthest slices.
- The repair at the tree stage did not close those paths (-58.0 ps over
  638 endpoints after its bound of a tenth of the failing endpoints), and
  the slew repair after it added 1,518 buffers (R33: 984).
- The timebase's trunk clears its clock slew: every clock item passes.
- The lowered input delays at global routing clear the descriptor inputs'
  hold at every corner. The threshold ECO's session still read -17.8 ps of
  hold at input paths, which sign-off does not bear out; the remaining
  hold miss is inside the top (-6.7 ps at FF).
- Slew pins rose from 75 to 107 at SS: a few long nets with many loads,
  eleven pins of one net at 0.414 ns.
- Across the hierarchy the request rows into the farthest slices still
  miss by 136.9 ps at SS, where the top's run against the slice's Liberty
  view reads -24.8 ps. R33's flat session showed why on its worst path:
  inside the slice the input passes two hold buffers (the slice's own hold
  repair of its inputs) behind a long top wire whose slew is far above the
  view's table, and the receiving register's clock arrives about 167 ps
  before the launching one's.
- Skew through the hierarchy fails at SS by 9.1 ps: the top's registers
  are closer together than in R33, but the slice columns' clock pins
  moved 10 ps further apart. The tree stage delays the top's taps to the
  slices' mean and leaves the slice columns unbalanced among themselves;
  delaying the early columns is the next step.
