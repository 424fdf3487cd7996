.. ----------------------------------------------------------------------------
.. r19_top_tree.rst: record of the top with its tree split by place
.. ----------------------------------------------------------------------------

=====================================================================
R19: top with its tree split by place, slew margins, routed to the end
=====================================================================

1. What was run
===============

``make top-finish NUM_CORES=7``, with the slice's files left as they were
(``-o`` on the slice's final GDS, database and LEF), which restarted the top
from its clock tree on run R16's placement; then ``signoff run
signoff/spe.toml -j 7 --record``, whole, and the project's own checks. The
top's timing views of the slice are still run R13's; its GDS merges the
slice of run R18, whose outline and pins are R13's.

2. Diagnosis from run R17
=========================

The routed top of run R17 had its registers' clock arrivals spread from
1,026.6 to 1,385.7 ps at SS. Tracing the clock from the latest leaves (a
script that walks each leaf's drivers back to the port on R17's final
database and parasitics) showed 17 leaves of the register tree, 420
registers of the output buffer at the spine's east end (x = 680 to 700 um),
fed from a branch point at x = 322 um through four repair buffers over
380 um of wire: 1,327 to 1,386 ps against about 1,110 ps for the rest. The
tree stage's own estimates already put them 140 ps late (1,182 ps against a
mean of 1,036 ps).

The tree builder splits the sinks at each level with at most 60% on one
side by default. The output buffer's 3,634 registers crowd the spine's east
end, so at the lower levels the eastern branches were full and clusters
from the east end went to western branch points. Four tree-stage trials on
R16's placement (setup and hold repair skipped, estimates at SS):

=========================================  ===========================
Builder settings                           Register branch arrivals, ps
=========================================  ===========================
as R17                                     982 to 1,182
buffers every 100 um                       1,041 to 1,223
buffers every 60 um                        950 to 1,134
up to 90% on one side                      966 to 1,099
up to 95% on one side, buffers every 100   1,043 to 1,158
=========================================  ===========================

The third row's tail is still the output buffer (984 to 1,134 ps there);
with up to 90% on one side it lies within 995 to 1,075 ps. The Makefile's
``TOP_CTS_FLAGS`` adds ``-clustering_unbalance_ratio 0.9``.

R17's 709 pins over the slew limit at SS sat on long spine nets with small
drivers (the worst five 149 to 170 um on BUFx2 to INVx4, 0.53 to 0.72 ns),
which met the limit on placement estimates; 502 of them were within a
quarter of the limit. ``flow/spe/clock.tcl`` now repairs slew and
capacitance again after the tree's repair, with 30% and 20% margins and a
160 um bound on wire length.

3. Flow figures
===============

Tree stage: balance reference 1,032.6 ps (4 balance buffers), setup -154.8
ps and hold +9.4 ps after the tree's repair (R17: -462.6 and +2.9 ps), 972
hold buffers; the slew repair then found 288 slew, 7 capacitance and 484
long-wire nets, inserted 1,067 buffers and resized 102 cells, after which
the estimate of hold was -15.5 ps. 12 min 31 s.

Global routing: total overflow 692 (M2 258, M4 361, M6 73), 1,355,170 um,
21 min 49 s. Detailed routing at 7 threads, 56 min:

=========  ======  =====  =====  ===  ===  ===  ===
Iteration  0       1      2      3    4    5    6
=========  ======  =====  =====  ===  ===  ===  ===
R19        45,226  6,225  4,899  378  217  208  208
=========  ======  =====  =====  ===  ===  ===  ===

Extraction, fill and GDS followed (``6_report`` gives a design area of
230,171 um2, the eight slices included).

4. Sign-off run
===============

``signoff run signoff/spe.toml -j 7 --record`` ran whole, but the machine's
out-of-memory handler ended it after ``sdc``, 23 minutes in, while the
project's flat checks (two sessions of about 10 GB each) and a slice trial
ran beside it; it wrote no report and no record (``runs/signoff.csv``
keeps run R16's figures for the top). The checks that it had not
reached ran again on their own (``--only routing,drc,lvs,gatesim,mutants,
levels --out build/signoff/spe_r19b``). Its figures:

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -292.5 ps at SS (2,079 of 28,447 endpoints), from the
                verdict's insert key into a slice's input; -57.1 ps at TT
                (9), -3.3 ps at FF (1), from ``evt_ready``; hold -85.8 ps at
                SS (226), -82.1 ps at TT (597), -81.6 ps at FF (1,156), from
                the intake's accepted data into the delay line; scan_out[0]
                output hold -203.7 ps at SS (R17: setup -405.4 ps SS,
                -133.6 ps TT, hold -112.4 ps FF on 816 endpoints)
electrical      293 pins over the slew limit at SS (worst 0.514 ns), 157 at
                TT, 166 at FF (R17: 708 at SS, worst 0.721 ns)
clocks          port registers up to 122.3 ps from the mean arrival at SS
                (331 of 646 over 50 ps), 98.7 ps at TT, 100.1 ps at FF;
                clock slew 150.8 ps at TT at 69 of 12,903 pins, the worst at
                ``u_steer.found[0]`` (R16: 251 ps, 183.9 ps at 78 pins)
ir              VDD passes, VSS 2.86% against 2.5%
size            62,177 logic cells against at most 51,000
routing         the detailed router's 208 violations: 152 M5 spacing and 56
                M5 shorts, all at the spine's two edges (y = 163.6 and 203.9
                um), between the top's M5 wires and the slices' supply on M5
lvs             1 short, VDD to VSS through two nets at a spine edge (R16:
                278)
drc             15 rules in the 548 of 2,738 windows drawn; most markers
                are of the rules that run R18's slice breaks in its own
                run, from the patches its reroute dropped (V1.M2.EN.2
                42,761, M3.S.6 7,631, M2.S.6 1,888), and the M4 and M5
                bend and spacing markers lie at the spine's edges (R16: 17
                rules); 83 minutes on a loaded machine
mutants         pass (reads the RTL, as in R16)
levels          open: the slice's own run (R18) is open
gatesim,        pass
equiv, rtl,
power, bench,
coverage,
crossings,
lock, place-
ment, grid,
design,
structure,
macros,
parasitics,
corners,
exceptions,
constrained,
sdc
==============  ============================================================

Equivalence and the RTL comparison pass with the slices' scan inputs held
low and the registers that synthesis flattens or merges listed (run R17's
files gave the same, and R16's rtl run had found 567 registers differing):
19 of 41,755 RTL compare points rest on 20,000 random cycles, not on a
proof.

5. Own checks
=============

On the final netlists and parasitics of this top and of run R18's slice
(``make check-physical``, each check first failing on its bad input):

==================  ======================================================
Check               Result
==================  ======================================================
SLVT share          pass: 18.06% of 74,528 logic cells at the top, 17.79% of
                    47,200 in the slice
Channels            pass: 10.836 um widest
Clock skew          fail: 300.8 ps at SS (R17: 437.3 ps); the top's
                    registers 1,011.5 to 1,270.3 ps (latest
                    ``u_steer.found[0]``, whose clock pin also has the worst
                    slew), the slices' 969.5 to 1,103.5 ps, the top's mean
                    122.9 ps after the slices'; 232.6 ps at FF. The
                    bad input (one slice's root gate 150 ps late) fails as
                    it must and shows in that slice's row (mean 1,200.9
                    ps against 1,041.9 ps), but the design fails on its
                    own, so this run does not show that the bad input
                    alone would fail
Flat timing         fail: setup -456.1 ps at SS, the slice's own write
                    queue to its key memory; top to slice -422.9 ps (555
                    endpoints), slice to top -60.7 ps (10) (R16: -781.8 ps
                    top to slice); hold at FF -87.2 ps (slice to top, 165
                    endpoints), -80.2 ps inside the top, top to slice met
Idle power          fail: 39.64% of full load (67.168 of 169.425 mW, standard
                    cells; 32.302 mW of the idle power in the clock); the
                    busy bad input fails as it must (101.67%)
==================  ======================================================

``runs/spe.png`` is this run's final database (``make picture-top``).

Scan shift simulation of the routed top (``make scan-sim LEVEL=spe``): the
17 chains (69 top flops, then 16 chains of 5,818 to 5,819 flops through the
slices of run R18) trace and shift, and the broken case (two scan inputs
swapped) fails as it must; 41 minutes in Icarus.

6. Next
=======

- Repair the top after routing (hold into the delay line and from the
  slices, slew), as the slice's ECO does, but routing only the changed
  nets: the top routes to 208 violations.
- Clear the M5 violations at the spine's edges, where the top's wires meet
  the slices' supply.
- Give the top's own scan chain (the timebase's 69 tb_clk flops) port
  budgets from tb_clk's mean arrival: scan_out[0]'s output hold and
  scan_in[0]'s setup are timed against clk's.
- Write the slice's views again from its next routed database and rebuild
  the top on them.
