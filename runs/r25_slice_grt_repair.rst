.. ----------------------------------------------------------------------------
.. r25_slice_grt_repair.rst: record of the slice repaired at global routing
.. ----------------------------------------------------------------------------

==============================================================
R25: slice repaired at global routing, clock on M4 and M5
==============================================================

1. What was run
===============

The slice from synthesis in a new, empty build (the machine was replaced
after run R24, and no build survived), every stage from the Makefile at 8
threads up to the tree, then the route stage with three changes and no
routed ECO::

  make slice-finish NUM_CORES=8 SKIP_INCREMENTAL_REPAIR=0 \
    SLICE_CLOCK_LAYERS=M4-M5 GRT_RESISTANCE_AWARE=1 \
    GRT_REPAIR_ITERATIONS=300 SLICE_ECO=0

- The clock nets are routed on M4 and M5 only, the layers whose resistance
  the tree was built and repaired with (run R21 laid 54% of the clock wire
  on M2 and M3 and lost 88 ps of hold between the tree's estimate and the
  extracted route).
- Global routing counts wire resistance in its layer choice (run R21's
  first route lost 280 ps of setup to long nets on M2 and M3).
- Setup and hold are repaired at global routing, with the global routes'
  parasitics, in place of the routed ECO whose reroute gave the repair back
  (R21) or did not converge (R24). The setup repair stops after 300
  iterations (about 4.5 s each here); hold repair follows without a bound.

Then ``make slice-abstract`` (one session a corner), ``signoff run
signoff/spe_slice.toml -j 8 --record`` (whole), ``make scan-sim
LEVEL=spe_slice`` and ``make picture``.

2. Tree
=======

Synthesis to detailed placement took 12 minutes, the tree stage 49 min 33
s. The tree repeated run R21's figures exactly on the new machine: 134
balance buffers (branch medians -3.6 to +28.0 ps of the 461.6 ps
reference), 1,276 hold buffers, setup -60.84 ps and hold +7.80 ps after the
last legalisation (placement parasitics, estimates).

3. Global routing and its repair
================================

=============================================  ==========  =========  ======
Step (global routes' parasitics, estimates)    Setup (ps)  Hold (ps)  Buffers
=============================================  ==========  =========  ======
Global route: overflow 83, 764,303 um          -166.8      \-         \-
Slew and capacitance repair                    \-          \-         190
Setup repair, 300 iterations (1,734 failing)   -81.4       \-         186
Hold repair, margin 10 ps (2,178 failing)      \-          +10.0      245
Report after the last incremental route        -1,487.5    met        \-
=============================================  ==========  =========  ======

Global routing took 8 min 43 s; its overflow of 83 (M2 28, M3 1, M4 54, M5
0) is below R21's 129 (M2 17, M3 1, M4 108, M5 3) on the same placement.
The setup repair resized 1,315 cells (1,216 of them to a faster threshold),
swapped pins on 17 and cloned one. The stage took 1 h 8 min.

The last figure is the flow's report after the repaired nets were routed
again incrementally. Its worst path runs from the input ins_key[95]
through a hold buffer that the repair put beside the port to the port's
input buffer 14 um away; the incremental route of that net spans 88 by 84
um of guides, round the crowded band between x = 40 and 60 um, and gives
the buffer 70 fF. A count of the database's guides against each net's
bounding box found 410 of 48,227 nets whose guides run more than four times
their half-perimeter, 51,714 um in all beyond it; 204 pins over the slew
limit.

A fresh global route of every net on the repaired database was tried in
a scratch session, to see whether the detours came from routing the
repaired nets last: overflow 666 (M2 245, M4 396), 807,735 um, setup
-668.5 ps, hold -218.9 ps, and still 358 detoured nets. The incremental
routes were kept.

4. Detailed route
=================

Detailed routing at 8 threads, 2 h 6 min (R21: 51 min): 58,321 violations
after iteration 0, then 35,457, 35,335, 18,112, 14,399, 12,984, 11,888,
11,193, 10,560, 10,202 and 8,437 after iteration 10, against R21's 190 on
the same placement. From iteration 3 on, where R21's first route fell to
4,432, this one stood at four times as many and fell by a tenth an
iteration.

Fill and the flow's final report (extracted): setup -1,571.8 ps at the slow
corner on the same port path as at global routing (ins_key[95] through its
hold buffer's detoured net), TNS -160,716 ps, hold -11.3 ps at the fast
corner (31 endpoints), 449 pins over the slew limit; design area 15,305 um2
with the macros, 54% of the core.

The slice's pins are not spread evenly along its south edge: 165 of its 511
pins lie between x = 60 and 80 um and 79 between 40 and 60, and 494 of the
524 overflow markers of the global route lie between x = 38 and 62 um, 170
of them within 20 um of the edge. The repair's port buffers and hold
buffers go into that band, and the nets that the incremental route adds
there find no room but by detours.

5. Sign-off run
===============

``signoff run signoff/spe_slice.toml -j 6 --record``, whole, both modes,
every corner: SIGNOFF FAIL, 19 minutes. The four failures are pending rows
that no longer fail (structure, equiv, rtl, gatesim: the scan reorder's
fix of run R21's netlist defect holds), and their rows are removed; open:
routing, ir, drc, lvs, slack, electrical.

==============  ============================================================
Check           Result
==============  ============================================================
structure,      pass: the final netlist is the layout's again (R21 failed
equiv, rtl,     all four)
gatesim
slack           setup -1,599.9 ps at SS (1,872 of 20,844 endpoints, 162.4
                ns in all), -1,077.9 ps at TT (21), -821.2 ps at FF (17),
                the worst ins_key[95] into insert_key[95] through the
                detoured hold-buffer net; hold -11.6 ps at FF (8), -5.6 ps
                at TT (1)
electrical      449 pins over the slew limit at SS (worst 2.084 ns), 299 at
                TT, 288 at FF; 16 over the capacitance limit (worst 73.1
                fF)
clocks          pass
routing         8,345 violations in 24 rule items, 2,222 shorts; 8,084 of
                them between x = 38 and 62 um
drc             10 rules (M4.S.2 202, M4.S.1 71, V1.S.3 69, M4.AUX.3 58,
                V4.S.1-2-3 49, M5.S.2 30, V3.S.2 9, M3.W.1 2, V2.S.1 1,
                V3.S.1 1)
lvs             169 shorts (R21: 107)
ir              0.761% VDD, 0.907% VSS against 0.5%
others          lock, grid, placement, size, macros, crossings, design,
                parasitics, corners, power, coverage, bench, exceptions,
                constrained, sdc, mutants: pass
==============  ============================================================

Figures of the run (``runs/signoff.csv``): cell area 8,163.6 um2, wire
673,711 um (M2 129,344, M3 219,346, M4 191,683, M5 133,338), 49.8 mW.

The slice's scan shift check (``make scan-sim LEVEL=spe_slice``, Icarus,
160 s): pass, two chains of 5,016 flops, and the copy with broken chains
fails as it must. The picture (``runs/spe_slice.png``) is drawn from this
run's final database.

6. What it showed
=================

- The netlist defect of run R21 is gone: structure, equivalence, RTL
  comparison, gate-level runs and the scan shift pass on the routed slice.
- The tree repeats exactly on a new machine from the committed files.
- With the clock on M4 and M5 and hold repaired on the global routes (245
  buffers), the routed slice misses hold by 11.6 ps at most, at 8 scan
  inputs (R21's first route: -79.8 ps, with the clock on M2 and M3).
- Repair at global routing reaches further than the tree's repair
  (-81.4 ps on the global routes' estimates), but in this floorplan the
  nets that it adds behind the south edge's pins are routed round the
  crowded band, and the detailed router cannot clear that band: 8,437
  violations in 2 h 6 min, against 190 in 51 minutes without the repair.
  Its timing at sign-off is set by those detours (-1.6 ns on port nets,
  1,872 endpoints at SS), so the flow's defaults keep the routed ECO path
  and these settings stay options of the Makefile.
- Three attempts at the slice's routed timing (R21, R24, R25) have now
  missed, each limited by the same band: 244 of the 511 pins lie between
  x = 40 and 80 um. The next change is to the floorplan: the pins spread
  along the south edge, so that the logic behind them has room, before
  any further repair.
