.. ----------------------------------------------------------------------------
.. r27_slice_pin_spread.rst: record of the slice with its pins spread
.. ----------------------------------------------------------------------------

=================================================================
R27: slice with its pins in the order of their logic
=================================================================

1. What was run
===============

The slice from the synthesized netlist of run R25 (same RTL and settings),
in a new build, with three changes to the flow, then the route stage with
run R25's options::

  make slice-finish NUM_CORES=8 SKIP_INCREMENTAL_REPAIR=0 \
    SLICE_CLOCK_LAYERS=M4-M5 GRT_RESISTANCE_AWARE=1 \
    GRT_REPAIR_ITERATIONS=300 SLICE_ECO=0

- Pins (flow/spe_slice/pin_spread.tcl, before pin placement). In runs R21
  to R25 each pin group had its share of the south edge in data-flow order,
  and the pin placer packed each group where its logic was: 244 of 511
  pins between x = 40 and 80 um. The placement without pins put the event
  outputs' sources near x = 69 um and the request sequence's near x = 104
  um, but their pins stood at 132 to 145 and 55 to 58 um. Every signal pin
  is now sorted by the mean x of the cells on its net in that placement,
  and runs of eight pins get equal shares of the edge in that order.
- Scan port buffers (flow/place_prepare.tcl, both levels). The port
  buffering leaves a scan input whose only load is an SI pin, disabled by
  case analysis, and the last flop of a chain drives its scan output
  straight. Each such port now gets a buffer before the repair.
- Room beside the clock gates and tree buffers (flow/spe_slice/
  clock_spacing.tcl, before the tree). A global route of run R25's tree
  showed 85 of its 88 overflow markers at x = 44 to 56 um, beside the
  insert queue's 24 entry gates and 15 root buffers within 6 um. Two sites
  each side of every clock gate and tree buffer stay free at legalization.

Then ``make slice-abstract`` (one session a corner; from the tree database
first for the top of run R28, then from the final database), ``signoff run
signoff/spe_slice.toml -j 4 --record`` (whole), ``make scan-sim
LEVEL=spe_slice`` and the picture (``runs/spe_slice.png``, from this run's
final database).

2. Pins and placement
=====================

The spread left no stretch of 10 um of the edge with more than 34 pins
(R25: 95 between x = 60 and 70 um). The I/O nets' half-perimeter fell from
42,339 to 36,237 um, and a global route of the placement (a scratch
session, the route stage's layer settings, before the tree) from 643,210 to
628,093 um, with 3% less demand on M2 and 7% less on M4. Floorplan and
placement took 10 minutes; the placed core is 50.5% full (the floorplan
check, 28,441 um2).

3. Tree
=======

The tree stage took 44 min 55 s (R25: 49 min 33 s). Clock balance: 135
buffers, branch medians -5.6 to +38.1 ps of the 469.0 ps reference (R25:
134, -3.6 to +28.0 ps of 461.6 ps); 1,207 hold buffers (R25: 1,276). After
the last legalization the estimate read setup -3.80 ps and hold +8.10 ps,
against -60.84 and +7.80 ps in R25.

4. Global routing and its repair
================================

=============================================  ==========  =========  ========
Step (global routes' parasitics, estimates)    R25 (ps)    R27 (ps)   Overflow
=============================================  ==========  =========  ========
First global route                             -166.8      -155.6     83 / 64
End of setup repair                            -81.4       -51.6      \-
Report after the last incremental route        -1,487.5    -58.0      \-
=============================================  ==========  =========  ========

The overflow of 64 (M2 20, M4 41, M5 3; R25: 83) lies in 71 markers, 53
of them at x = 48 to 50 um above y = 30 um, among the write queue's flops
and the buffers of its gated branches, whose trees share their branch
points. The setup repair resized 1,196 cells (1,076 to a faster
threshold), inserted 132 buffers, swapped pins on 27 and cloned 3; hold
repair inserted 173 buffers (hold +10.1 ps). The incremental routes of the
repaired nets no longer detour: the flow's report after them reads -58.0
ps, against -1,487.5 ps in R25. The stage took 43 min 39 s.

5. Detailed route and final report
==================================

Detailed routing at 8 threads, 51 min 18 s (R25: 2 h 6 min):

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  =====
Iteration  0       1       2       3       4       5       6       7       8       9       10
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  =====
R21        46,749  18,892  18,204  4,432   1,996   1,278   793     571     416     362     190
R25        58,321  35,457  35,335  18,112  14,399  12,984  11,888  11,193  10,560  10,202  8,437
R27        45,341  21,318  22,343  5,565   2,874   1,765   1,101   746     575     423     286
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  =====

The flow's final report (extracted): setup -143.9 ps at the slow corner,
TNS -94,914 ps (1,758 endpoints), the worst from the insert key register
insert_key[93] into entry 22 of the insert queue; 17 hold endpoints, 217
pins over the slew limit, none over the capacitance limit. Design area
15,225 um2 with the macros, 54% of the core.

6. Sign-off run
===============

``signoff run signoff/spe_slice.toml -j 4 --record``, whole, both modes,
every corner: SIGNOFF OPEN, 31 minutes. Every failure stands on the
pending list; 21 checks pass.

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -143.9 ps at SS (1,758 of 20,844 endpoints, 94.9 ns
                in all), from the insert queue's head position into an
                event queue entry; TT and FF met; hold -3.5 ps at FF (10,
                scan_in[0] into an insert queue entry's scan input)
electrical      217 pins over the slew limit at SS (worst 0.515 ns, a
                memory feed buffer's input), 113 at TT, 103 at FF; none
                over the capacitance limit
routing         273 violations in 23 rule items, 94 shorts; 240 of them
                between x = 40 and 60 um, most beside the M5 supply strap
                at x = 50.1 um
drc             8 rules in 62 of 306 windows (V1.S.3 80, M4.AUX.3 10,
                M4.S.2 6, M4.S.1 4, M5.S.2 4, V4.S.1-2-3 4, V3.S.2 2,
                V2.S.1 1)
lvs             42 shorts (R25: 169)
ir              0.661% VDD, 0.675% VSS against 0.5% (R25: 0.761%, 0.907%)
others          lock, grid, placement, size, structure, macros, design,
                crossings, parasitics, corners, coverage, equiv, power,
                bench, rtl, gatesim, exceptions, clocks, constrained, sdc,
                mutants: pass
==============  ============================================================

Figures of the run (``runs/signoff.csv``): cell area 8,083.4 um2 (R25:
8,163.6), wire 640,443 um (R25: 673,711), 49.7 mW.

The slice's scan shift check (``make scan-sim LEVEL=spe_slice``, Icarus):
pass, two chains of 5,016 flops, and the copy with broken chains fails as
it must. The project's SLVT check on the final database: 18.30% of 47,044
logic cells (limit 32%), and the copy with cells swapped to SLVT fails.

7. What it showed
=================

- Spreading the pins in the order of their logic removed the crowded band
  behind the south edge: the repair at global routing no longer detours
  (-58.0 ps after its incremental routes, against -1,487.5 ps), and the
  detailed router left 286 violations in 51 minutes, against 8,437 in 2 h
  6 min on the same route settings. Setup at SS improved from -1,599.9 to
  -143.9 ps, TT and FF now pass, and hold is within 3.5 ps.
- The tree started from a better placement: -3.8 ps after its repair,
  against -60.8 ps.
- What is left is spread over 1,758 endpoints (94.9 ns), on the long nets
  of the insert and event queues, and extraction reads 86 ps worse than
  the global routes' estimate. The overflow and the router's violations
  that remain sit at x = 48 to 50 um, where the write queue's gated branches
  put their buffers at the same branch points.
- This is the fourth attempt at the slice's routed timing to miss (R21,
  R24, R25, R27), each on a different cause, and the closest.
