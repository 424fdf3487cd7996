.. ----------------------------------------------------------------------------
.. r06_top_place.rst: record of the top's placement on the new outline
.. ----------------------------------------------------------------------------

=====================================
R06: top level at global placement
=====================================

1. What was run
===============

``make top-place`` against the placed slice's abstract (``VIEW_STAGE =
3_place``), with ``scan_en`` held at 0 in the functional constraints. The
die is 734.9 x 367.5 um for the 172.5 x 158.2 um slice. Placement repair was
stopped after 1,131 steps with its worst slack unchanged at -416.3 ps and
3,866 failing endpoints, and the globally placed database was read with the
functional constraints and placement parasitics (``estimate_parasitics
-placement``, ideal clocks).

2. Diagnosis
============

Three groups of paths failed, all in the top's own logic. They are listed
with the worst slack of each before repair:

=======================================  ==========  =============================================
Path                                     Slack       Cause
=======================================  ==========  =============================================
``scan_in[*]`` to the first scan input   -891 ps     half the period outside, then 600 um of wire
``evt_ready`` to ``u_config.count_q``    -481 ps     a 32-bit increment mapped as a 20-deep chain
window key compare to the verdict        -183 ps     96-bit compare, verdict and buffer in one cycle
SipHash stage 5 to stage 6               -107 ps     64-bit add mapped as a carry chain
=======================================  ==========  =============================================

::

   Startpoint: evt_ready (input port clocked by clk)
   Endpoint: u_config.count_q[1][127]$_SDFFCE_PN0P_
     500.0  500.0 ^ input external delay
    1422.4   data arrival time
    -481.1   slack (VIOLATED)

The failing endpoints were 1,544 in the output buffer, 957 in the verdict
stage, 275 in the cookie unit and 171 in the configuration unit.

3. Fix
======

The scan ports keep 10% of the period outside in the functional mode, since
they are quiet there and each chain starts at its slice. The event counter,
the window compare and the SipHash adder are restructured in the RTL (run
R08).
