.. ----------------------------------------------------------------------------
.. r20_slice_outline.rst: record of the trial of a larger slice outline
.. ----------------------------------------------------------------------------

=================================================================
R20: trial of a slice outline for 53% routed, to global routing
=================================================================

1. Why
======

Every routed slice so far (runs R12, R13, R18) kept thousands of the
detailed router's violations and its worst timing in one band: below the
memories, between x = 20 and 60 um, where M1 to M4 stop at the macro row and
only M2 and M4 carry horizontal wires (signals use M1 to M5 in the slice, by
the specification). The outline had been sized for 53% at placement, and
the slice came to 57% once routed (run R13). Repair after routing put its
buffers into that band and made global routing worse (overflow 1,247 to
2,185, run R18). The specification asks for 53% slice utilization: the
outline was grown by 3.4% on each side, 172.476 x 158.220 um to 178.308 x
163.620 um (whole sites and rows), and judged at global routing.

2. What was run
===============

The slice's flow stages from its synthesized netlist (unchanged) through
global routing, in a scratch build with ``SLICE_WIDTH`` and ``SLICE_HEIGHT``
set on the command line and every other setting as in the Makefile's stages
(6 threads, beside other runs). The floorplan check ran on its global
placement.

3. Figures
==========

=======================================  ===============  ===============
Figure                                   R13 outline      R20 outline
=======================================  ===============  ===============
Core area, um2                           26,580           28,441
Utilization after global placement       53.9% (CI)       50.4%
Clock balance buffers, branch spread     93, -5.6/+37.7   119, -6.0/+26.0
Setup after the tree's repair, ps        -30.2            -2.3
Hold after the tree's repair, ps         +7.9             +7.5
Global routing overflow, total           1,247            118
  M2 / M3 / M4 / M5                      724/16/472/35    6/0/101/11
Global routing wire, um                  793,329          779,142
=======================================  ===============  ===============

Timing is the flow's report with placement parasitics (estimates); the
overflow is global routing's last report with the route stage's settings.
The floorplan check passed (utilization 50.4% within its 50 to 56% window,
macro orientation, pin sides, keep-outs, routing layers, scan).

4. Decision
===========

The outline is now 178.308 x 163.620 um (``flow/common.mk``). The top's die
follows from it (about 756.5 x 378.3 um at 2:1) and is rebuilt with the
slice's new views; the bump feed points are generated again from the new
top database (``make bump-sources``). Detailed routing, sign-off and the top
on this outline are not yet run.
