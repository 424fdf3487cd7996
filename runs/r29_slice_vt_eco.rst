.. ----------------------------------------------------------------------------
.. r29_slice_vt_eco.rst: record of the slice's threshold-voltage ECO
.. ----------------------------------------------------------------------------

=================================================================
R29: threshold-voltage ECO on the routed slice of run R27
=================================================================

1. What was run
===============

The routed slice of run R27 (its detailed router's database, 286
violations) took a new ECO stage, which moves cells to another threshold
voltage of the same cell and changes nothing else, so that the routed
wires stay valid and nothing is routed again:

- flow/route_vt_eco.tcl (analysis): the routed wires extracted (OpenRCX,
  the platform's rules) and read for both corners; the resizer's setup
  repair with the threshold swap as its only move, through every failing
  endpoint; then hold, by flow/vt_hold.tcl: on each failing hold path one
  combinational data-path cell at a time goes one threshold slower, and is
  kept only if the endpoint's hold slack grows, the setup slack through
  the cell stays at 10 ps or better (or no worse than before) and the
  level's worst setup slack does not fall. The session then checks that no
  cell moved, changed size or pin shapes and no net changed its pins, and
  writes the list of swaps.
- flow/route_vt_apply.tcl (apply): the router's database read afresh, the
  listed swaps applied, and the stage fails if a cell or master is
  missing, if a new master differs in size or pin shapes, or if any net's
  wire differs from the router's after the swaps.

Then the flow's fill, final report and GDS, the slice's views again from
the final database (one session a corner), ``signoff run
signoff/spe_slice.toml -j 7 --record`` (whole), ``make scan-sim
LEVEL=spe_slice`` and the project's SLVT check. ``make slice-finish`` now
runs this stage by default (``SLICE_ECO = vt``).

2. How the stage came to have two sessions
==========================================

The first form of the stage wrote the analysis session's database itself.
Its final report read setup -2.5 ps where the analysis had read -69.5 ps,
and the final SPEF, GDS and DEF were smaller than R27's by 16%, 19% and
57%. A net-by-net comparison showed that every multi-pin net's wire
differed from the router's: each net's wire encoding was about half as
long, and 20 nets had no wire where the router's database has 3,178 (nets
of one pin among them), two of the 20 with 10 and 13 pins. In a session
that only reads the router's database and swaps the same 1,301 masters,
every net's wire is as routed. The analysis session's database is therefore dropped, and only
its swap list goes on; for this run the list was taken from that first
database (the masters that differ from the router's database), which is
what the analysis session now writes.

Two faults of this OpenROAD were met on the way and are worked around in
the scripts: a cell swap in a session whose global router has not started
its incremental mode crashed in GlobalRouter::addDirtyNet (the analysis
starts it and never ends it), and reading a timing path found before a
swap aborted (the hold step takes each pass's paths as cells and pins
first).

A first hold step also tried the launching registers: eight scan flops
moved to the slow threshold passed the test at their own outputs, and the
session's report of the slice's worst setup slack then read -1,320.7 ps
(from -143.9 ps). The hold step now leaves registers alone and also checks
the level's worst setup slack after each swap. Whether the flops caused
that figure, or the session's timing after the swaps, was not found: on
the top (run R30) the same report read -1,637.1 ps after 27 combinational
cells were swapped, and sign-off of the applied top read -90.6 ps. This
session's figures after the hold step are therefore not relied on; sign-off
of the applied database is.

The apply step was seen to fail on a bad input: a swap list in which a
BUFx3 buffer is to become a BUFx4 (tests/cases/vt_swap_resized.swaps,
with its description beside it) ends with "VT-APPLY: 1 faults; the routed
database is not written" and exit status 1. The wire comparison itself was
not run on a bad input.

3. ECO figures
==============

=============================================  =========  ===========  =========
Step (extracted, the flow's constraints)       WNS (ps)   TNS (ns)     Endpoints
=============================================  =========  ===========  =========
Routed (R27)                                   -143.9     -94.9        1,758
After the setup swaps                          -69.7      -32.9        1,220
After the hold swaps                           -69.5      -32.0        \-
=============================================  =========  ===========  =========

The setup repair swapped 1,294 cells to a faster threshold; its worst slack
stood at -69.1 ps after about 100 iterations, while the total kept
falling. The hold step swapped 7 buffers to the slow threshold (each with
about 690 ps of setup slack) and cleared 8 of the 9 failing hold endpoints
of the flow's constraints; the ninth, insert_key[93] into entry 22 of the
insert queue through one RVT inverter, is left (-3.4 ps at FF). The
analysis took about 53 minutes at 6 threads beside other runs; the apply
step under a minute.

4. Sign-off run
===============

``signoff run signoff/spe_slice.toml -j 7 --record``, whole, both modes,
every corner: SIGNOFF OPEN, about 19 minutes. Every failure stands on the
pending list; 21 checks pass.

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -69.5 ps at SS (1,147 of 20,844 endpoints, 32.0 ns
                in all; R27: -143.9 ps, 1,758, 94.9 ns), from a key
                memory entry register of bank 3 through the key compare
                and the lookup into an insert queue entry's offset; TT and
                FF met; hold -3.5 ps at FF (2 endpoints, scan_in[0] into
                an insert queue entry's scan input; R27: 10)
electrical      200 pins over the slew limit at SS (worst 0.484 ns, a
                memory feed buffer's input; R27: 217), 108 at TT, 100 at
                FF; none over the capacitance limit
routing         273 violations, as R27 (the same wires)
drc             8 rules, as R27
lvs             42 shorts, as R27
ir              0.661% VDD, 0.675% VSS against 0.5%, as R27
others          lock, grid, placement, size, structure, macros, design,
                crossings, parasitics, corners, coverage, equiv, power,
                bench, rtl, gatesim, exceptions, clocks, constrained, sdc,
                mutants: pass
==============  ============================================================

Figures of the run (``runs/signoff.csv``): cell area 8,083.4 um2 and wire
640,443 um (both as R27), 49.7 mW, leakage 1.22 mW.

The slice's scan shift check (``make scan-sim LEVEL=spe_slice``, Icarus):
pass, two chains of 5,016 flops, and the copy with broken chains fails as
it must. The project's SLVT check on the final database: 21.05% of 47,044
logic cells (limit 32%; R27: 18.30%), and the copy with cells swapped to
SLVT fails.

5. What it showed
=================

- A threshold swap on the routed database keeps every wire and took the
  slice from -143.9 to -69.5 ps at SS and from 94.9 to 32.0 ns of total
  negative slack, for 2.75 points of SLVT share.
- What is left is a long path (bank 3's key entry, the key compare, the
  lookup's hit, the insert queue's offset select) whose cells are already
  at the fastest threshold, with one buffer (place11425, BUFx3) driving
  44 fF through 122 ps of wire at 367 ps of slew. It needs larger drivers
  or buffers, which change placement and routing.
- This is the fifth attempt at the slice's routed timing (R21, R24, R25,
  R27, R29) and the closest; it missed.
