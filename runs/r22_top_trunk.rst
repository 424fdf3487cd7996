.. ----------------------------------------------------------------------------
.. r22_top_trunk.rst: record of the top's clock trunk trials
.. ----------------------------------------------------------------------------

==========================================================
R22: top clock on a spine trunk, balanced to the slices
==========================================================

1. What was run
===============

Tree-stage trials in a scratch build on run R19's placed top, with the
slice's views of run R13 (the views that R19 was built on), the slice GDS of
run R18 and the current constraints: ``do-cts`` at three threads, each 20 to
21 minutes, and shorter sessions of the tree builder alone. Arrivals are
late rise arrivals at SS with the constraints' derates (estimates).

2. Diagnosis
============

On R19's routed top the top's registers arrived from 1,011.5 to 1,270.3 ps,
123 ps after the slices' registers on average. Two causes were found.

The estimate took the clock wires on M6 (12 ohm/um). Routed, the top's
trunk nets ran 55% on M4 and 41% on M5 (20 ohm/um) and the leaf nets on M2
and M3. From the tree stage to the routed top the registers moved from a
mean of 1,034.8 to 1,149.4 ps and the slices' clock pins from 492.8 to
545.8 ps, and the spread grew from 132 to 259 ps.

The builder's H-tree over the spine (700 by 40 um, up to 1,314 registers in
one 46 um band and 220 in another) gave its last branch buffers (BUFx8)
from 1 to 31 leaf buffers each, some on nets of 100 to 146 um. Their outputs
spread 934 to 982 ps and the leaf buffer inputs 937 to 1,030 ps. Its
balancer put 24 delay buffers (390 ps) ahead of the register tree, which
still ended 37 ps after the slice pins plus the slice's latency of 505 ps.

3. Trials
=========

The following table gives the top's register arrivals at the tree stage.

===================================  ===============================  ==========
Tree                                 Registers min / mean / max, ps   Spread, ps
===================================  ===============================  ==========
R19 settings, M6 estimate            967.1 / 1,034.8 / 1,099.1        131.9
R19 settings, M4 estimate            960.5 / 1,025.6 / 1,159.9        199.4
trunk and taps, M4 estimate          1,037.1 / 1,050.8 / 1,074.6      37.5
===================================  ===============================  ==========

With M4 alone the builder clustered channel registers into a leaf 159 um
wide. ``-sink_clustering_levels 2`` changed nothing. The builder does not
grow trees below plain buffers, so taps need ``-clk_nets``, and it skips a
net that one of its own buffer cells drives (CTS-0105). Delay buffers left
unlegalized until the end of the stage cost 8 ps of hold margin.

4. Figures
==========

The following table compares the tree stage of the current flow with the
trunk on the same placement.

=====================================  ===============  ===============
Figure                                 current          trunk
=====================================  ===============  ===============
slice clock pins, ps                   478 to 508       544 to 548
top mean less pins and 505 ps, ps      +36.8            -0.5
register spread at FF, ps              92.4             29.4
setup and hold after repair, ps        -154.8, +9.9     -0.7, +10.1
setup and hold after slew repair, ps   -154.9, -15.5    -7.2, -13.9
clock buffers                          798              1,164
clock power, SS, mW                    11.2             12.8
=====================================  ===============  ===============

5. Not checked
==============

The trunk was not routed. On global-routing parasitics its registers
arrived from 1,082 to 1,198 ps (R19's tree 1,054 to 1,294 ps, routed 1,012
to 1,270 ps) and the slices' pins from 597 to 640 ps, the trunk's east half
20 to 70 ps later than its west half. Sign-off and flat timing were not run.

6. Decision
===========

The trunk and its taps are in the top's flow (``flow/spe/clock_trunk.tcl``
before the tree builder, ``flow/spe/clock_taps.tcl`` first in the tree
stage's hook, clock wires estimated on M4, no branch balance at the top
through ``SKIP_CLOCK_BALANCE``, the builder's default split). They take
effect at the top's next build on the new slice views. Keeping the trunk
symmetric once routed (a routing rule or layer for its nets, or the taps
balanced again on global-routing parasitics) is the next step if the routed
spread stays over the share of 40 ps inside the top.
