.. ----------------------------------------------------------------------------
.. r24_slice_rebuild.rst: record of the slice rebuilt from its clock tree
.. ----------------------------------------------------------------------------

==================================================================
R24: slice rebuilt from its tree, ECO along the kept global routes
==================================================================

1. What was run
===============

The slice from its clock tree on run R21's placement, with two changes:

- the scan reorder's fix (``flow/scan_reorder.tcl`` renames a port's old
  net when the port leaves it; run R21, section 6);
- the routed ECO's new routing (``flow/route_eco.tcl``,
  ``flow/route_again.tcl``): the repair's changed nets get global routes of
  their own in the ECO's session (the global router's incremental mode,
  each changed net marked by taking one pin off before its start and
  putting it back after), every other net keeps the route stage's global
  route, and the reroute destroys every wire and routes all nets again in
  detail along those guides, without a new global route. In R21 the new
  global route of every net undid the setup repair (-16.4 ps estimated,
  -373.7 ps rerouted).

The stages ran from the Makefile at 8 threads, in a build of their own
(the top's run R23 used the main build at the same time): ``make
slice-route`` to the detailed route, then ``make slice-finish
ECO_TNS_PERCENT=0``, which leaves the ECO's setup repair out: with the
default share (10%, 1 h 45 min of repair in R21) the run would not have
reached sign-off the same day. A first start at 3% was stopped after
350 repair iterations (31 minutes), its worst slack still at -181.4 ps on
one key memory's write data. The views, the sign-off run, the scan shift
run and the picture were to follow; the run was cut off before them
(section 3).

Before the slice's run, the ECO's new routing was tried on R21's routed
database in a scratch build at 4 threads, with the setup repair left out:
1,881 changed nets routed globally with a total overflow of 1 (the other
nets' guides counted as used capacity), and the detailed reroute started at
57,425 violations after iteration 0 and 25,940 after iteration 1, as R21's
reroute of every net did (57,277 and 26,134); it was stopped there. A net
left without a guide stops the reroute: on that database with one net's
guides removed, the stage failed as it must.

2. Tree and first route
=======================

The tree stage repeated R21's figures exactly (134 balance buffers, branch
medians -3.6 to +28.0 ps, 1,276 hold buffers, setup -60.84 ps and hold
+7.80 ps estimated), in 54 min 56 s. Global routing: overflow 129,
763,994 um, as R21, 13 min. Detailed routing at 8 threads, 54 min 35 s:
47,515 violations after iteration 0, then 17,920, 17,778, 4,028, 2,009,
1,016, 728, 551, 502, 375 and 271 after iteration 10 (R21: 190). The net
names differ from R21's where the reorder renamed one net, and the router's
order with them.

3. ECO
======

==========================================  ==========  ==========  ======
Step                                        Setup (ps)  Hold (ps)   Slew
==========================================  ==========  ==========  ======
Routed, extracted                           -336.8      -80.6       435
Port buffers, slew repair (64 buffers)      -336.8      -80.6       241
Setup repair                                left out    \-          \-
Hold repair, margin 10 ps (1,121 buffers)   -336.8      +10.0       241
==========================================  ==========  ==========  ======

1,942 of 48,093 nets changed; their global routes took 49,608 um with a
total overflow of 2. The figures after repair are estimates for the
changed nets.

The detailed reroute along the kept guides (``flow/route_again.tcl``, 8
threads) left 58,044 violations after iteration 0, then 26,046, 25,318,
10,253, 7,959, 6,939, 6,386, 5,933, 5,612 and 5,262 after iteration 9, where
R21's reroute of every net from a new global route stood at 2,148 after
iteration 8 (1,056 after iteration 10). The run was cut off in iteration 10,
when the machine that it ran on was shut down; its build and its logs were
lost with that machine, and the figures above are those read from its logs
while it ran.

4. Sign-off run
===============

Not reached: the run was cut off in its reroute (section 3), so it has no
final database, no views, no sign-off run and no scan shift run.

5. What it showed
=================

- The tree stage repeats exactly from the same placement and settings at the
  same thread count (R21's figures to the buffer).
- Keeping the route stage's guides for every unchanged net does not help the
  reroute: after the ECO's 1,185 buffers it converged more slowly than R21's
  reroute of every net (5,262 violations after iteration 9, against 2,148
  after iteration 8). Routing the whole slice again after an ECO of a
  thousand buffers in the band below the memories costs as much as the first
  route and ends with more violations; neither reroute gives the routed ECO a
  clean result.
- Setup repair on the routed database spends most of its time on one
  endpoint, a key memory's write data (a first start at 3% stood at -181.4 ps
  after 350 iterations). The repair is moved to global routing in run R25,
  where the routes that it changes are still global routes.
