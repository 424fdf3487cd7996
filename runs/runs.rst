.. ----------------------------------------------------------------------------
.. runs.rst: table of the implementation and verification runs
.. ----------------------------------------------------------------------------

===========================
SYN-proxy engine: run table
===========================

1. Runs
=======

Each run that decided something is listed below with its record. Timing is at
SS with 5% OCV and 30 ps of setup uncertainty, in ps, with ideal clocks before
the clock tree. Areas are standard-cell areas without macros.

=====  ==========  ==================  ========  ========  ========  ========  ======  ========  ==================
Run    Level       Stage reached       WNS       TNS       Hold WNS  Overflow  DRC     Area um2  Record
=====  ==========  ==================  ========  ========  ========  ========  ======  ========  ==================
R01    both        RTL bench, mutants  \-        \-        \-        \-        \-      \-        r01_bench.rst
R02    spe_slice   detailed placement  -3.7      -14.7     -6.7      \-        \-      6,919     r02_slice_place.rst
R03    spe         global placement    -668.5    \-        \-        \-        \-      \-        r03_top_floorplan.rst
R04    both        RTL mutants         \-        \-        \-        \-        \-      \-        r04_mutants.rst
R05    spe_slice   clock tree          -25.0     -3,997    \-        \-        \-      \-        r05_slice_clock_tree.rst
R06    spe         global placement    -891.2    \-        \-        \-        \-      \-        r06_top_place.rst
R07    spe_slice   global routing      -144.7    \-        -116.6    11,928    \-      \-        r07_slice_route.rst
R08    spe         detailed placement  +54.5     0         \-        \-        \-      9,121     r08_top_units.rst
R09    spe_slice   clock tree          +0.009    \-        -40.6     \-        \-      \-        r09_slice_pockets.rst
R10    spe         detailed placement  +44.3     0         \-        \-        \-      10,610    r10_top_place.rst
R11    spe_slice   global routing      -144.8    \-        -123.9    6,208     \-      \-        r11_slice_feeds.rst
R12    spe_slice   detailed routing    -30.2     \-        +7.9      4,641     26,752  7,979     r12_slice_tree.rst
R13    spe_slice   GDS, sign-off run   -476.0    -541,000  -29.1     1,247     2,849   8,005     r13_slice_route.rst
R14    spe         clock tree          -374.6    \-        +3.0      86        \-      \-        r14_top_tree.rst
=====  ==========  ==================  ========  ========  ========  ========  ======  ========  ==================

Overflow is the count of overflowing GCells in the global router's last
report. Only R12 reached detailed routing; its DRC count is the router's
violation count when it was stopped, after four iterations. R05 gives the worst slack after repair on the clock tree, and R07
the figures of the tree without repair, before global routing stopped. R09
gives setup after the repair on the tree and the hold slack where the hold
repair stopped at its buffer limit; its placement ideas, judged at global
routing, are in its record. R10's slack rests on the slice's placement
abstract without a clock tree, and is an estimate. R11 gives the tree without
repair, before global routing was stopped. R12's slack is the flow's report
after the clock tree's repair with placement parasitics; its overflow is the
total overflow of global routing, not a count of GCells. R13's figures are the
sign-off command's, with extracted parasitics: WNS and TNS at SS, hold at
FF (its worst corner), DRC the detailed router's violations left after its
last iteration, and area the standard cells without macros. R14's slack is
the flow's report after the tree's repair with placement parasitics, on
the slice's views from its clock tree database, and is an estimate.
