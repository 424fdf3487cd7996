.. ----------------------------------------------------------------------------
.. r35_slice_strap_keepout.rst: record of the slice placed clear of one strap
.. ----------------------------------------------------------------------------

=====================================================================
R35: the slice with a placement blockage beside its tap columns
=====================================================================

1. What was run
===============

The slice from global placement to its first global route through ``make
slice-finish`` at 8 threads, on the synthesis and floorplan of runs R27 to
R33, in a build of its own, after two changes taken from an analysis of the
routed slice of those runs:

- A hard placement blockage over each M5 supply pair with a tap column up to
  1.35 um east of it (flow/spe_slice/strap_keepout.tcl, before global
  placement). 116 of the router's 273 violations (40 shorts, 58 with VDD or
  VSS) lay on the pair at x = 49.92 um: a tap column stands 0.74 um east of
  it, the legalizer pushed 23 scan flops against the taps, and each got its
  D and SI pins under the pair, where the grid's via stacks leave one M3
  track. The rule blocked five pairs (x = 33.72, 49.92, 76.92, 130.92 and
  174.12 um).
- Four free sites each side of every clock gate and tree buffer, two
  before, for the 101 clock cells in 60 um2 at x = 41 to 48.5 um (79
  violations, 30 between clock and signal wires).

A first form of the run, the tree stage's repair with signal wires
estimated at the routed slice's figures (0.236 fF and 45.9 ohm per um of
the pins' bounding box on nets of 50 um or more, against 0.173 fF and 32.3
ohm), began at -337.9 ps over 2,210 endpoints and stood at -152.8 ps after
2,540 iterations (55 minutes); it was stopped as not converging.

2. Results
==========

The table compares the first global route's congestion markers by strap
column with those of R27's placement (the slice of R27 to R33).

==================================  ==========  ==========
Figure                              R27 to R33  R35
==================================  ==========  ==========
Tree stage setup after repair (ps)  -3.8        -3.0
Tree stage hold after repair (ps)   +8.1        +7.0
Markers at the pair at x = 49.6 um  53          3
Markers at the pair at x = 44.5 um  13          66
Markers at the pair at x = 38.8 um  4           58
Markers in all                      72          154
Total overflow                      64          438
Routing demand (usage)              40.31%      42.39%
==================================  ==========  ==========

The blockage clears the pair that it was meant for. The wider spacing moved
the insert queue's gated clock cells onto the pairs at x = 38.8 and 44.5 um,
where their clock nets and the signals beside them overflow M4 and M5, and
the demand rose by 5%. With the overflow at 438 the run was stopped before
detailed routing. The next run keeps the blockage and the spacing of two
sites, and spreads the insert queue's gates by another means.

3. What was not run
===================

Detailed routing, the threshold ECO, the views and the sign-off run. The
changes stay on the branch slice-strap-keepout.
