.. ----------------------------------------------------------------------------
.. r44_top_scan_enable_tree.rst: record of the top's scan enable tree
.. ----------------------------------------------------------------------------

=====================================================================
R44: the top's scan enable as a buffer tree, judged at placement
=====================================================================

1. What was run
===============

``make top-place`` (stages 3_4 and 3_5) at 2 threads on copies of run
R41's global placement and floorplan constraints, with the slice's
tree-stage views as in R41, at commit 79b756b, whose
flow/place_prepare.tcl builds the scan enable net as a tree before the
design repair where the level sets ``SCAN_ENABLE_TREE`` (the top only).
Figures from an OpenROAD session at SS on placement estimates with ideal
clocks, with the shift-mode constraints, against R41's own placement.
A trial of ``repair_design -buffer_gain 4`` before the stock repair was
stopped after an hour without output (RSZ-0149: the option is deprecated).

2. Cause
========

Sign-off of R41 failed shift-mode setup from scan_en by -3,017.5 ps at SS:
the placement's design repair had buffered the net, some 13,000 scan flop
pins, two clock gates and the eight slices' pins, along its Steiner tree,
1,297 buffers and up to 164 in series. The net is a constant in func mode,
so no run before R36's form of shift timing timed it.

3. The tree
===========

The loads are halved across the longer side of their box down to groups
of at most 64, each driven by a BUFx6f_ASAP7_75t_R on the member nearest
its centroid; each slice pin has a buffer of its own; the buffers are
grouped the same way, at most 12 to a BUFx12f_ASAP7_75t_R, up to one root.

========================================  ===============  ===============
Figure (SS, placement estimates)          R41 placement    R44
========================================  ===============  ===============
Shift setup from scan_en                  -2.460 ns        +2.355 ns
Latest scan enable arrival after port     6.19 ns          1.01 ns
Buffers in the tree, depth                1,297, 164       311, 10 to 12
Buffers inserted by the design repair     1,467            180
Buffers in the design                     8,082            7,096
Func setup, worst and total               +4.04 ps, 0      +4.29 ps, 0
Shift hold from scan_en, FF, ideal clock  +0.194 ns        +0.391 ns
========================================  ===============  ===============

The same change on the slice's placement (a trial, not enabled) took its
scan enable from 387 buffers at depth 24 to 293 at depth 4 and its shift
setup from +2.754 to +3.763 ns; the slice meets shift timing without it.
Its sign-off runs (R40, R42) list the scan_en port without a buffer, which
the tree's root would be.

4. What was not run
===================

The top's tree stage, routing and sign-off with this change; the shift
hold figures rest on ideal clocks.
