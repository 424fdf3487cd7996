.. ----------------------------------------------------------------------------
.. r32_make_signoff.rst: record of make signoff as one call
.. ----------------------------------------------------------------------------

==========================================================
R32: make signoff as one call, the top's routing finished
==========================================================

1. What was run
===============

``make signoff`` at commit fdb63b5, as one call, in the build of runs R27
to R31 (not a clean checkout). That commit runs the target's steps side
by side where their inputs allow, each with its own log in
build/signoff/logs and its exit status in build/signoff/summary.txt:

==================  ===========  ===========================================
Step                Time (UTC)   Result
==================  ===========  ===========================================
slice-finish        01:41        up to date, no stage ran
slice-abstract      01:41        up to date
slice scan shift    01:41-01:44  pass
slice sign-off      01:41-02:12  SIGNOFF OPEN (exit 0), at -j 4
top-finish          01:41-02:45  detailed routing onward (below)
top sign-off        02:45-03:47  SIGNOFF FAIL (exit 1), at -j 8
top scan shift      02:45-03:18  pass
four-state reset    02:45-02:48  pass
check-physical      03:47-04:28  stopped after the skew check (below)
==================  ===========  ===========================================

The call returned after 2 h 47 min with exit status 2 (R13 to R31 ran the
same steps one by one, about 3.6 hours on built levels). Every stage stamp of both levels matched its
inputs except the top's detailed routing, whose bound the Makefile had
raised from 6 to 10 iterations after run R31; make redid the top from
detailed routing and nothing before it.

2. Flow figures
===============

Detailed routing of the top at 8 threads, 47 min 27 s: 46,098 violations
after iteration 0, then 6,591, 5,277, 224, 9, 1, 1 and 0 after iteration 7
(R31 stopped at 1 after iteration 6, where its bound lay). The threshold
ECO then read the routed top exactly as in R31: setup -106.9 ps before and
after its setup swaps, hold -22.3 ps to -6.9 ps after 18 hold swaps (the
descriptor inputs' buffers to the slowest threshold), 421 cells in all,
the same list. Fill, the final report (5 min 56 s; design area 245,441
um2, 87%) and the GDS with the slice merged in.

3. Sign-off runs
================

Slice, ``signoff run signoff/spe_slice.toml -j 4``: SIGNOFF OPEN, 22
checks pass, open routing, ir, drc, lvs, slack and electrical, every
figure as in R29 and R31 (its database and GDS are R31's).

Top, ``signoff run signoff/spe.toml -j 8``, whole, both modes, every
corner:

==============  ============================================================
Check           Result
==============  ============================================================
routing         0 violations, 0 shorts, 0 opens; fails only because the
                pending row for R31's one violation no longer matches
                anything ("remove the row"), which is now removed
record          fails on one figure: power 452.1 mW against the 54.2 mW
                that R31 recorded without the slice's run on its GDS (R30:
                452.1 mW); the figure is recorded again by run R33
slack           as R31: setup -106.9 ps at SS (74 endpoints, 0.82 ns),
                the intake's acceptance register into the delay line's
                root gate enable; hold -10.9 ps at SS, -8.9 ps at TT,
                -10.2 ps at FF, din_data[88] into the intake's register
electrical      as R31: 31, 9 and 27 pins over the slew limit
clocks          as R31: tb_clk slew 97.9 ps at TT at 58 pins
drc             as R31: 8 rules, 469 markers, the slice's rules
ir              1.84% VDD, 2.05% VSS against 2.5% (R31 read 1.55% and
                1.55% with no slice run on the slice's GDS; R30: 1.84%,
                2.05%)
lvs             pass
size            62,177 cells against at most 51,000
levels          open: the slice's run on the same GDS is OPEN
others          pass, as R31
==============  ============================================================

Verdict: SIGNOFF FAIL, 62 minutes; failed routing and record, both on
bookkeeping that the routing's repair made stale; open size, drc, slack,
clocks, electrical and levels; 22 checks pass.

4. Own checks
=============

The call's ``make check-physical`` ran the SLVT, channel and skew checks
and then stopped: make ends a target at its first failing prerequisite,
and the skew check fails. Flat timing then ran through its own target
(``make check-flat-timing`` from 04:45, beside run R33's build); its slow
corner ended, and its fast corner was stopped at 05:31, unfinished, to
give its memory to run R33's checks. Idle power did not run on R32. ``make signoff`` now runs each physical check as
a step of its own, and ``make check-physical`` runs all five with -k.

==============  ============================================================
Check           Result
==============  ============================================================
SLVT            top 18.90%, slice 21.05% (limit 32%), as R31; the bad
                slice fails (33.00%)
channels        10.812 um widest (limit 12 um), pass; the widened channel
                fails (12.924 um)
skew            114.6 ps at SS (fails), 78.9 ps at FF (passes), as R31;
                the late slice fails (256.1 ps)
flat timing     setup -158.7 ps at SS, the steering unit's request rows
                into slices 7 and 3 (424 top-to-slice endpoints), slice to
                top -2.7 ps, as R31; the late clock fails (-455.9 ps); the
                fast corner (hold) was stopped unfinished
scan shift      slice: 2 chains of 5,016 flops, pass (3 minutes); top: 17
                chains, pass (34 minutes); both copies with broken chains
                caught
four-state      pass on both synthesized netlists, the unknown inputs
                caught
idle power      not run on R32 (R31: 40.85% on the same netlists but the
                routing of a few nets)
==============  ============================================================

5. What it showed
=================

- ``make signoff`` ran as one call on built levels in 2 h 47 min, against
  about 3.6 hours one step after another, but its physical checks stopped
  at the first that failed: a target with the checks as prerequisites
  does not run the rest. The steps are now separate. From a clean checkout
  it has still not run: the slice's flow alone takes about three hours.
- With ten iterations the detailed router clears the top's last
  violation; nothing else in the top moved (the threshold ECO's list and
  every timing figure are R31's).
- The threshold ECO's session read the descriptor inputs' hold at -22.3 ps
  on the routed top, where global routing's repair had left every hold
  check at +10.0 ps or more on estimates: those 300 um wires from the west
  edge to the intake lose about 30 ps of hold between the estimate and the
  extracted route. The ECO's swaps to the slowest threshold recover 17 ps
  of it, and sign-off reads -10.9 ps. A repair of those paths alone with a
  wider margin before routing is the next step; a test of inserting hold
  buffers on them at the tree stage (R31's tree database, not a run) left
  the worst of them at +35.3 ps of hold but one path at 20.1 ps of setup,
  so a repair must watch setup there.
