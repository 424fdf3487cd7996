.. ----------------------------------------------------------------------------
.. r23_top_outline.rst: record of the top on the slice's larger outline
.. ----------------------------------------------------------------------------

=====================================================================
R23: top on the slice's larger outline, clock trunk, routed, sign-off
=====================================================================

1. What was run
===============

``make top-finish NUM_CORES=7``, with the slice's files left as they were
(``-o`` on the slice's final GDS, database and LEF): the top from synthesis
on the slice views of run R21 (outline 178.308 x 163.620 um), with the
changes that had waited for its rebuild: the clock trunk along the spine
(run R22's trial), chain 0's scan ports timed against tb_clk's mean
arrival, and M9 at a 10 um pitch with two straps of each rail under every
bump pad. Then ``make bump-sources`` (the sources in signoff/spe.toml from
this run's final database: 105 VDD and 98 VSS bumps, 630 and 588 feed
points), ``make picture-top`` and ``signoff run signoff/spe.toml -j 6
--record``, whole.

The slice views are run R21's, whose netlist carries the scan reorder's
naming defect (run R21, section 6); the slice is rebuilt from its tree in
run R24. The top's own figures do not depend on that defect, but its
sign-off reads R21's slice GDS and views.

2. Flow figures
===============

Die 756.540 x 378.270 um. Design area 245,420 um2 after routing (86% of
the core, the eight slices included).

Tree stage: the trunk has 32 bands of 23.6 um (31 with ungated registers),
69 tap nets for the tree builder, and 176 tap and delay buffers; reference
1,091.9 ps (the slice's Liberty latency 501.0 ps), register tap medians
1,077.4 to 1,107.8 ps. Setup repair took the estimate from -86.6 ps to
+0.6 ps (402 failing endpoints, 106 cells resized); hold repair (1,114
endpoints in the functional mode, 18 in shift) inserted 9 buffers and
resized 21 cells. After legalisation the estimate read setup -106.3 ps,
hold +1.9 ps; the worst setup path runs from ``evt_ready`` through a hold
buffer (HB4xp67, 105.7 ps) into the event unit's capture register, whose
clock came 140 ps before the mean. The slew repair after the tree then
inserted 951 buffers on 521 nets (211 slew, 8 capacitance, 442 long
wires), after which hold read -14.6 ps (estimates). 17 min 37 s.

Global routing: total overflow 575 (M2 248, M4 288, M6 39; R19: 692),
1,365,054 um, 17 min 36 s. Detailed routing at 7 threads, 53 min 47 s:

=========  ======  =====  =====  ===  ===  ===  ===
Iteration  0       1      2      3    4    5    6
=========  ======  =====  =====  ===  ===  ===  ===
R19        45,226  6,225  4,899  378  217  208  208
R23        44,946  6,168  4,799  219  8    5    5
=========  ======  =====  =====  ===  ===  ===  ===

The 208 M5 violations of R19 at the spine's edges are gone with the
slice's pins clear of its supply straps (run R21). The flow's final
report: setup -193.1 ps (1,054 endpoints), hold -61.2 ps (1,179
endpoints), 250 pins over the slew limit.

3. Sign-off run
===============

``signoff run signoff/spe.toml -j 6 --record``, whole, both modes, every
corner: SIGNOFF FAIL, 70 minutes (most of it drc), alone on the machine
but for the slice's runs.

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -193.1 ps at SS (1,196 of 28,447 endpoints, the
                verdict's insert key into a slice's input), -24.2 ps at TT
                (1, ``evt_ready``), met at FF; hold -38.5 ps at SS (63),
                -49.9 ps at TT (518), -60.4 ps at FF (1,043, the rewrite
                unit into the configuration's registers) (R19: -292.5 ps,
                hold -81.6 ps at FF on 1,156)
electrical      250 pins over the slew limit at SS (worst 0.620 ns), 190 at
                TT, 198 at FF; 1 pin over the capacitance limit at FF
                (23.16 fF against 23.04 fF); ``scan_in[0]`` reaches logic
                with no port buffer (R19: 293 slew pins at SS)
clocks          port registers up to 54.0 ps from the mean arrival at SS
                (43 of 645 over 50 ps; R19: 122.3 ps, 331 of 646); clock
                slew 139.3 ps at TT at 53 pins of the timebase's tb_clk
                tree (R19: 150.8 ps at 69)
ir              static drop 1.83% on VDD, 2.04% on VSS against 2.5% (R19:
                VSS 2.86%); the check failed only because the pending row
                for it still stood
sdc             fail: chain 0's scan ports had 0.1 ns outside (10% of
                clk's period) where the check wants 10% of tb_clk's, 0.8 ns
crossings       fail: the entry for the timebase's Gray count into
                ``scan_out`` matched nothing, since ``scan_out[0]`` is now
                timed against tb_clk
routing         the router's 5 violations: end-of-line spacing between
                two nets and one short of ``ins_cookie[3]`` to VSS, on M2
lvs             1 short, VDD to VSS through ``ins_cookie[3]`` and a second
                net (R19: 1)
drc             8 rules in 578 of 2,888 windows: V1.S.3 406, M4.AUX.3 54,
                M4.S.1 44, M5.S.2 12, M4.S.2 10, V4.S.1-2-3 9, V2.S.1 2,
                V3.S.2 1, most of them the rules that run R21's slice
                breaks in its own run (R19: 15 rules)
size            62,177 logic cells against at most 51,000
levels          open: the slice's own run (R21) is not signed off
mutants         pass, with 6 survivors named in its report (the write
                queue's bank match, the classification's install bit, the
                delay gate's enable, the configuration's candidate reset,
                the arbiter's background capture, the lookup's held pick)
equiv, rtl,     pass; equivalence and the RTL comparison with the slices'
gatesim,        scan inputs held low and the merged registers listed, 19 of
power, bench,   41,755 RTL compare points on 20,000 random cycles, not a
coverage,       proof
structure,
macros, lock,
placement,
grid, design,
parasitics,
corners,
exceptions,
constrained,
goals
==============  ============================================================

The two fixes were then checked on this run's database with ``signoff run
signoff/spe.toml --only sdc,crossings,ir --out build/signoff/spe_r23_fix``
after the stale crossing entry and the pending row for ir were taken out
and the SDC gave chain 0's ports 10% of tb_clk's period: all three pass (sdc 21 of 21 items, crossings 6 of 6, ir 2 of 2).
The SDC's new budget takes effect in the flow at the top's next build.

``runs/spe.png`` is this run's final database (``make picture-top``).

4. What it showed
=================

- The trunk holds after routing: the port registers spread 54.0 ps from
  their mean at SS (43 of 645 over 50 ps) against 122.3 ps in R19, and
  setup at SS is -193.1 ps against -292.5 ps, hold -60.4 ps at FF against
  -81.6 ps.
- The feed of the new M9 pitch passes static drop at both rails, where R19
  read 2.86% on VSS.
- The router is left with 5 violations (R19: 208), two nets and one short
  to VSS on M2.

5. Next
=======

- The top's routed ECO (hold into the configuration and the synchronizers,
  the slow input ``evt_ready``, 250 slew pins), with global routes kept as
  in the slice's.
- The hold buffer that the tree stage puts on ``evt_ready`` costs its
  setup 105.7 ps: the registers behind one input reach from 940 to about
  1,200 ps of clock arrival.
- Chain 0's scan port budgets at 10% of tb_clk's period (the SDC had 10%
  of clk's; sign-off's sdc check failed on it), and a port buffer on
  ``scan_in[0]``, which the chain stitch joins straight to the first scan
  input.
- Rebuild the top on run R24's slice views.
