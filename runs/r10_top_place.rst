.. ----------------------------------------------------------------------------
.. r10_top_place.rst: record of the top's placement in the project's build
.. ----------------------------------------------------------------------------

=====================================================
R10: top placed in the project's build, units apart
=====================================================

1. What was run
===============

``make top-place VIEW_STAGE=3_place`` from synthesis, in the project's own
build folder, on the committed RTL and flow (run R08 had placed the same
RTL in a separate folder, before the memory feed commit). The top reads the
slice's views written from the slice's placement of run R09 (``make
slice-abstract VIEW_STAGE=3_place``): LEF, and Liberty at SS, TT and FF,
each corner in a session of its own, with ideal clocks inside the slice.
Its timing figures are therefore estimates, resting on a slice abstract
without a clock tree.

2. Figures
==========

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
Standard cells placed (taps excluded)      69,933
Standard-cell area                         10,610 um2
Worst setup slack, ideal clocks, SS        +44.3 ps, TNS 0
Design area with the slices                229,349 um2, 86% of the core
=========================================  ==================================

3. Next
=======

The top's tree must be balanced against the slice's clock pin plus its
insertion delay from routed views, which do not exist yet (run R09). Cells
stay over the specification's ceiling (see the pending list).
