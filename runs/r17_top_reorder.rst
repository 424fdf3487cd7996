.. ----------------------------------------------------------------------------
.. r17_top_reorder.rst: record of the top from its clock tree with the mended scan reorder
.. ----------------------------------------------------------------------------

=========================================================
R17: top from its clock tree with the mended scan reorder
=========================================================

1. What was run
===============

``make top-finish VIEW_STAGE=6_final`` after the scan reorder's fix (run
R16, section 4), which restarted the top from its clock tree on run R16's
placement: clock tree, global routing, detailed routing to iteration 1,
fill, extraction and GDS. Then ``signoff run signoff/spe.toml`` with the
checks that read the layout and the final netlist, and the project's own
checks.

The equivalence check on the new clock tree database alone (``--only
equiv``) found every register's next state equal to the synthesized
netlist's; only the 16 slice scan inputs that the stitch rewires differ.

2. Flow figures
===============

The clock tree stage repeated run R16's figures (reference 1,026.3 ps, 3
balance buffers, setup -462.6 ps and hold +2.9 ps after its repair): the
fix changes which pin the chain's end takes, not the timing. Global
routing: 11 min 24 s, total overflow 727 (M2 262, M4 384, M6 81),
1,347,244 um. Detailed routing: 44,853 and 6,451 violations after
iterations 0 and 1 (18 and 15 minutes at 8 threads, on a loaded machine).

3. Sign-off checks
==================

``signoff run signoff/spe.toml`` on the layout and final-netlist checks,
``--out build/signoff/spe_r17``. The run was killed by the machine's
out-of-memory handler after ``ir`` (its own process held 22 GB while the
slice's reroute and the scan simulation ran beside it); routing, clocks,
LVS and the constraint checks ran again in a run of their own
(``spe_r17b``). Bench, coverage, mutants and rtl read only the RTL and the
synthesized netlist and were not repeated, and drc was left out for time;
their figures stand from run R16. A run of this kind is no sign-off.

==============  ============================================================
Check           Result
==============  ============================================================
equiv           every register equal to the synthesized netlist; the 16
                slice scan inputs that the stitch rewires differ
gatesim         pass, every run of the final netlist (R16: all failed)
power           pass, the workload's activity on the final netlist, each
                slice counted at the 49.52 mW of its own run
ir              VDD 2.04% (pass), VSS 2.81% against 2.5%, at the bump
                feed points
crossings       pass once the scan chain's end entry named only the Gray
                register (run again alone on the same layout)
size            62,177 logic cells against at most 51,000
electrical      708 pins over the slew limit at SS, worst 0.721 ns
slack           setup -405.4 ps SS (1,775 endpoints), -133.6 ps TT; hold
                -41.0 ps SS, -86.7 ps TT, -112.4 ps FF (816 endpoints);
                scan_out[0] output hold -286 ps
routing         5,867 router violations, along the spine where the top's
                logic lies
clocks, lvs     had not ended when the work stopped; R16's figures stand
placement,      pass
grid, design,
structure,
macros,
parasitics,
corners
==============  ============================================================

4. Own checks
=============

Clock skew through the hierarchy at SS (``make check-skew``): 437.3 ps
against 100 ps; the top's registers spread 359.1 ps (1,026.6 to 1,385.7
ps), the slices' 179.8 ps, and the two sit 92.9 ps apart. Flat timing on the R17 netlists had not ended when the work stopped; its
R16 figure stands. Scan shift simulation of the routed top (``make scan-sim
LEVEL=spe``): the 17 chains (69 top flops, then 16 chains of 5,818 to 5,819
flops through the slices) trace and shift, and the broken case (two scan
inputs swapped) fails as it must; 35 minutes in Icarus.

5. Next
=======

- Raise the top's detailed-routing bound and add a repair after routing
  (slew, the output buffer's clock).
- Rebalance the output buffer's clock branch (up to 360 ps late) and take
  the hold cells off the ``dout_ready`` paths; both set the top's setup and
  hold misses.
- Give VSS a second M9 strap under each bump pad.

