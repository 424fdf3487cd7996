.. ----------------------------------------------------------------------------
.. r02_slice_place.rst: record of the first placement of the slice
.. ----------------------------------------------------------------------------

==================================
R02: slice placed at 1.000 ns
==================================

1. What was run
===============

``make slice-place`` from the RTL: synthesis at SS with LVT, RVT and SLVT,
the scan-flop swap, the designed floorplan, the power grid and timing-driven
placement, with the slow and fast corners loaded.

2. Results
==========

The report of the placed database (``flow/report_stage.tcl``) gives these
figures.

==========================  =================
Figure                      Value
==========================  =================
Slice outline               167.9 x 153.6 um
Cells                       41,005
Flops                       9,934
Clock gates                 80
Standard-cell area          6,919 um2
Utilization                 56.0%
SLVT share                  10.7%
Setup WNS, TNS              -3.7 ps, -14.7 ps
Setup violators             5
Hold WNS, TNS               -6.7 ps, -22.0 ps
==========================  =================

Synthesis gave 39,706 cells against the plan's 24,000. The write queue (22
entries with forwarding compares) and the insert queue (24 entries searched
by key) hold most of the 9,934 flops, so the outline was set from this count
and is larger than the plan's 147 x 133 um. Utilization after placement is
56% against the 53% target, and hold is repaired only after the clock tree.
