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
R15    spe_slice   routed ECO          -4.1      -5.8      +10.0     2,185     \-      \-        r15_slice_eco.rst
R16    spe         GDS, sign-off run   -412.4    -148,700  -155.1    741       5,621   229,898   r16_top_route.rst
R17    spe         GDS, sign-off run   -405.4    -143,400  -112.4    727       5,867   229,898   r17_top_reorder.rst
R18    spe_slice   GDS, sign-off run   -456.1    -450,300  -23.8     2,185     4,202   8,098     r18_slice_reroute.rst
R19    spe         GDS, sign-off run   -292.5    -189,000  -85.8     692       208     230,171   r19_top_tree.rst
R20    spe_slice   global routing      -2.3      \-        +7.5      118       \-      \-        r20_slice_outline.rst
R21    spe_slice   GDS, sign-off run   -373.7    -343,700  -3.1      631       1,056   8,164     r21_slice_outline_route.rst
R22    spe         clock tree          -0.7      \-        +10.1     \-        \-      \-        r22_top_trunk.rst
R23    spe         GDS, sign-off run   -193.1    -52,540   -60.4     575       5       245,420   r23_top_outline.rst
R24    spe_slice   detailed reroute    -336.8    \-        -80.6     129       5,262   \-        r24_slice_rebuild.rst
R25    spe_slice   GDS, sign-off run   -1,599.9  -162,400  -11.6     83        8,437   8,164     r25_slice_grt_repair.rst
R26    spe         detailed routing    -388.2    -66,845   -43.3     471       1       245,347   r26_top_tree_views.rst
R27    spe_slice   GDS, sign-off run   -143.9    -94,910   -3.5      64        286     8,083     r27_slice_pin_spread.rst
R28    spe         GDS, sign-off run   -164.1    -95,720   -144.6    576       0       245,356   r28_top_spread_slice.rst
R29    spe_slice   threshold ECO, GDS  -69.5     -32,020   -3.5      64        286     8,083     r29_slice_vt_eco.rst
R30    spe         threshold ECO, GDS  -90.6     -10,310   -157.9    546       0       245,467   r30_top_final_views.rst
R31    spe_slice   make, ECO, GDS      -69.5     -32,020   -3.5      64        286     8,083     r31_make_top_exceptions.rst
R31    spe         make, sign-off run  -106.9    -823      -10.9     641       1       245,441   r31_make_top_exceptions.rst
R32    spe_slice   make signoff        -69.5     -32,020   -3.5      64        286     8,083     r32_make_signoff.rst
R32    spe         make signoff        -106.9    -823      -10.9     641       0       245,441   r32_make_signoff.rst
R33    spe         GDS, sign-off run   -40.4     -733      -12.4     657       0       245,446   r33_top_gate_copy.rst
R34    spe         GDS, sign-off run   -24.8     -226      -6.7      624       0       245,582   r34_top_tree_estimate.rst
R35    spe_slice   global routing      -3.0      \-        +7.0      438       \-      \-        r35_slice_strap_keepout.rst
R36    both        RTL bench, mutants  \-        \-        \-        \-        \-      \-        r36_rtl_repairs.rst
R37    spe_slice   global routing      -3.0      \-        +8.7      560       \-      15,189    r37_slice_repaired.rst
R38    spe         detailed placement  +9.75     0         \-        \-        \-      \-        r38_top_repaired_place.rst
R39    spe         detailed placement  +4.04     0         \-        \-        \-      \-        r39_top_tree_views.rst
R40    spe_slice   GDS, sign-off run   -134.6    -60,360   -80.9     0         387     8,275     r40_slice_clock_layers.rst
R41    spe         GDS, sign-off run   -76.5     -4,033    -22.6     478       0       245,644   r41_top_repaired_route.rst
R42    spe_slice   fill, sign-off run  -134.6    -60,360   -80.9     0         387     8,275     r42_strap_fill_final_views.rst
R42    spe         ECO, sign-off run   -77.3     -3,339    -22.6     478       0       245,644   r42_strap_fill_final_views.rst
R43    spe_slice   global routing      -2.20     \-        +8.17     0         \-      15,187    r43_slice_tree_obstructions.rst
R44    spe         detailed placement  +4.29     0         \-        \-        \-      \-        r44_top_scan_enable_tree.rst
R45    spe_slice   GDS, sign-off run   -48.9     -7,332    +2.0      0         365     8,234     r45_slice_route_tree.rst
R46    spe         detailed routing    -38.0     -673      -22.9     415       0       245,393   r46_top_scan_tree_route.rst
R47    spe         ECO, finish, views  -121.3    -934      \-        415       0       \-        r47_top_route_restored.rst
R48    spe_slice   tree stage          -1.62     \-        +8.56     \-        \-      15,187    r48_slice_clock_root.rst
R49    spe         global routing      +0.07     \-        +0.25     320       \-      \-        r49_top_capture_enable.rst
R50    spe_slice   GDS, sign-off run   -103.6    -40,090   +0.6      0         8       8,158     r50_slice_gaps.rst
R51    spe_slice   GDS                 -9.77     -1,181    -5.80     0         19      15,252    r51_slice_pad_grid.rst
R51    spe         detailed routing    -60.8     -1,704    +6.58     331       0       245,388   r51_slice_pad_grid.rst
R52    spe_slice   detailed routing    -9.11     -84       +9.22     0         11      15,221    r52_scan_sizes.rst
R52    spe         global routing      +0.15     0         -0.59     319       \-      \-        r52_scan_sizes.rst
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
the slice's views from its clock tree database, and is an estimate. R15's
slack is the flow's after the routed database's repair, with the changed
nets on placement estimates (an estimate), and its overflow the global
route of every net from that placement. R16's and R17's slack and DRC
figures are the sign-off command's, as R13's; their area is the flow's
design area, the eight slices included. R18's and R19's figures are the
sign-off command's (R19's hold is its worst, at SS; R19's run was ended by
the machine's memory limit after its timing checks, and its layout checks
ran again on their own); R18's DRC is the router's count after iteration
10. R20 is a trial of a larger slice outline in a scratch build, its slack
the flow's after the tree's repair (an estimate). R21's figures are the
sign-off command's (hold at FF), its overflow and DRC those of the reroute
after the ECO; its netlist is not the layout's (see its record). R22 is a
trial of the top's clock trunk on R19's placement in a scratch build, its
slack the flow's after the tree's repair (an estimate). R23's figures are the
sign-off command's (hold at FF, its worst corner), on the slice views of R21,
its area the flow's design area with the eight slices. R24 was cut off in its
reroute by the machine's shutdown: its slack is the ECO's extraction of the
first route before repair, its DRC the reroute's count after iteration 9,
and its build and logs were lost. R25's figures are the sign-off command's (hold at FF), its overflow that of the first global route and its DRC the router's count after iteration 10. R26's figures are the
flow's final report (extracted) on the slice's tree-stage views of run R25,
an estimate, with hold at its fast corner; its partial sign-off run on the
final views is in its record. R27's and R28's figures are the sign-off command's (R27's
hold at FF, R28's at SS, each level's worst corner), their overflow that of
the first global route and their DRC the router's count after its last
iteration.
R29's and R30's figures are the sign-off command's in the same way (R29's
hold at FF, R30's at SS); R29's overflow and DRC are those of R27, whose
wires it keeps, and R30's area is the flow's design area with the slices.
R31's figures are the sign-off command's in the same way (the slice's hold
at FF, the top's at SS). Its slice is R29's database, rebuilt by make byte
for byte, with R27's overflow and router count; the top's overflow is that
of its first global route and its DRC the router's count after its last
iteration, its area the flow's design area with the slices.
R32's figures are the sign-off command's in the same way, from one
``make signoff`` call on the build of R31: the slice is R31's, and the top
kept R31's global route (its overflow) and was routed again in detail with
a bound of ten iterations.
R33's figures are the sign-off command's in the same way, with the top's
hold at FF, its worst corner (-6.6 ps at SS); its overflow is that of its
first global route, its DRC the router's count after its last iteration
and its area the flow's design area with the slices.
R34's figures are the sign-off command's in the same way, with the top's
hold at FF, its worst corner (met at SS); its overflow is that of its first
global route, its DRC the router's count after its last iteration and its
area the flow's design area with the slices.
R35's figures are the flow's: its slack that of the tree stage after
repair (placement estimates), its overflow that of the first global route;
it was stopped before detailed routing.
R37's figures are the flow's in the same way, its area that of the tree
stage. R38's slack is the flow's after detailed placement, with ideal
clocks on the slice's placed views, an estimate.
R39's is the same on the slice's tree-stage views, an estimate as well.
R40's figures are the sign-off command's (setup at SS, hold at FF, its
routing violations as DRC, its cell area), its overflow that of the first
global route (the router left 394 violations). R41's are the sign-off command's in func mode, with
the slices timed by their final views of R40 (its shift-mode setup is
-3,017.5 ps, on the scan enable net), its overflow that of its first global
route, its DRC the router's count after its last iteration and its area the
flow's design area with the slices. R42's are the sign-off command's on the
same wires as R40 and R41, the top's after its threshold ECO on the final
slice views. R43's are the flow's after the tree stage's repair on
placement estimates, its overflow that of the first global route; R44's the placed estimate with ideal clocks, on the
slice's tree-stage views. R45's are the sign-off command's in the same way as R40's
(hold at every corner, met). R46's are the flow's after the repair at global routing, on
global-route estimates, its hold with the clk inputs' minimum delays 30 ps
lower, its DRC the router's count. The overflow of both is that of the
first global route.
R47's are the flow's final report after the threshold ECO on R45's final
slice views; the run was not signed off.
R48's are the flow's after the tree stage's repair, as R43's; its static drop
estimates are in its record.
R49's are the flow's after the repair at global routing, with the event merge's
capture enable changed, on a trial slice tree stage's views; its record gives the
run without the change beside it.
R50's figures are the sign-off command's in the same way as R45's (setup at
SS, hold at FF, its cell area), at commit 783b5b0; its overflow is that of the
first global route and its DRC the detailed router's count after 30
iterations. R51's are the flow's after the repair at global routing, its area
the flow's design area, the top's on the slice's tree-stage views of the same
run; the DRC of both is the detailed router's count after its last iteration.
R52's are the flow's after the repair at global routing (commits 4f1eb04 for
the slice and e63009b for the top, which mends the hold mop-up's fault), the
top's on the slice's tree-stage views of the same run and before its hold
mop-up, whose stage had not ended when the table was written; the overflow
is that of the first global route and the slice's DRC the detailed router's
count after its last iteration.
