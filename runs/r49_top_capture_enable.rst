.. ----------------------------------------------------------------------------
.. r49_top_capture_enable.rst: record of the event merge's capture enable
.. ----------------------------------------------------------------------------

=====================================================================
R49: the event merge's capture register loads on a grant alone
=====================================================================

1. What was run
===============

The RTL change of commit 7c270f2 with ``signoff run signoff/spe.toml
--only bench,coverage`` and ``--only mutants`` at 2 and 3 jobs, each with
its own output folder. Then the top from floorplan through global routing
twice, on commit 4dac168 (the RTL before the change) and on commit b48f8c7
(with it), at 4 threads each, against the views of a slice tree stage
built without setup or hold repair on R48's placement with the clock root
cells moved (commit c775500). The slice views of a placed slice, tried
first, carry no clock tree, so the top's tree stage timed top-to-slice
paths against an ideal slice clock (setup -1,947 ps); those runs were
stopped.

2. Cause
========

Sign-off of run R42 read the top's worst setup path from a slice's
``sev_valid`` into the event merge's capture register (-77.3 ps at SS over
99 endpoints), and R47's final report -121.3 ps on R45's final slice views.
The register loaded on ``take``, the OR of ``sev_valid & sev_ready`` over
the eight slices, which fans out to all 128 bits: the slice's late output
went through the OR and the enable's buffer tree. A grant is given only
when the capture register is sure to be free in the next cycle
(``free_next``), so in every cycle in which a slice holds a grant the
register is free, and loading it on any grant (``|sev_ready``, a register
output) stores the beat in the same cycles in which a beat is taken and
nothing that is read otherwise. ``sev_valid`` still reaches the grant, the
lock and the valid flag, a few registers.

3. Function
===========

=====================================  ================  ================
Run (spe, RTL)                         Before            After
=====================================  ================  ================
Bench items                            16 of 16 (R36)    16 of 16
Coverage, lines and branches           100%, 99.8%       100%, 99.8%
Mutants, all and control               26 and 17 of      26 and 17 of
                                       30 and 20 (R36)   30 and 20
=====================================  ================  ================

The mutants' survivors are the seven listed in the README, unchanged.

4. Layout
=========

Both tops came through their tree stage and global routing with its
repair, the same flow and views. The capture register's worst setup slack
was read on each database in an own session at SS with placement
estimates; the stages' own repairs read global-route parasitics.

==========================================  ================  ================
Top, on the trial slice views               4dac168 (before)  b48f8c7 (after)
==========================================  ================  ================
Capture register, tree stage (ps)           +48.9             +83.3
Capture register, after global routing      +49.0             +83.3
Global overflow, first route                418               320
Wire length, first route (um)               1,347,735         1,357,223
Setup repair at global routing, start       -149.8, 297 ep    -164.5, 227 ep
Setup repair at global routing, end         -3.9, 7 ep        +0.07, 0 ep
Hold repair at global routing, end (1)      +2.6              -18.7
``evt_data`` hold, after global routing     +14.9             +4.4
==========================================  ================  ================

(1) With the clk inputs' minimum delays 30 ps lower, at the event
merge's data register behind ``evt_ready`` in both.

The change gained 34 ps at the capture register, which is no longer among
the worst endpoints of either run's repair: both began at the data
register behind ``evt_ready`` (setup, its 55% input budget and the
128-bit enable) and ended elsewhere. The hold repair behind ``evt_ready``
stalled in the second run as in R46 (-22.9 ps) and not in the first, on
the same flow, so it varies with placement and is not mended by this
change.

5. What was not run
===================

Detailed routing, the threshold ECO and sign-off of either top, and any
top on the views of a slice with its setup and hold repair. The slice
views were a trial's, so the slack figures are estimates for comparison
only.
