.. ----------------------------------------------------------------------------
.. r03_top_floorplan.rst: record of the first top floorplan and placement
.. ----------------------------------------------------------------------------

=======================================
R03: top floorplan and global placement
=======================================

1. What was run
===============

``make top-place`` on the synthesized top, with the slice's placed abstract
(LEF and one Liberty file per corner) for its eight instances.

2. Results
==========

Synthesis gave 54,203 cells at the top against the plan's 17,000 and the
ceiling of 34,000. The die came out at 716.6 x 358.3 um, 2:1, with 10.8 um
channels between slices, from the slice outline of run R02. The floorplan
check passed: the eight slices in R0 and MX facing the spine, 637 pins on
their edges, signals up to M7, 12,420 scan flops in 17 planned chains.

Global placement reported this::

    Design area 216390 um^2 85% utilization.
    global place report_wns
    wns max -668.47

The worst path runs from ``scan_en`` through a chain of placement buffers
across the die to the scan-enable pins of the slices and the timebase. The
flow leaves ``scan_en`` free in the functional mode so that hold repair also
sees the shift paths, and it then carries the functional budget of an input
port. Its fan-out to every scan flop also accounts for most of the TNS. The
functional WNS with ``scan_en`` held was not measured in this run.

3. Next
=======

Give ``scan_en`` its own budget in shift mode only, and time the functional
mode with it held, before judging the top's own paths. The 85% density over
the spine also needs the cell count brought down.
