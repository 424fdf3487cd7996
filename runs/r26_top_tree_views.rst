.. ----------------------------------------------------------------------------
.. r26_top_tree_views.rst: record of the top on the slice's tree-stage views
.. ----------------------------------------------------------------------------

================================================================
R26: top rebuilt on the slice's tree-stage views, routed
================================================================

1. What was run
===============

The top from synthesis in the new, empty build of run R25 (the machine was
replaced after run R24), at 7 threads beside the slice's route. So that the
top could start while the slice was being routed, its views came from the
slice's tree database of run R25::

  make -o .../spe_slice/results/4_cts.odb slice-abstract VIEW_STAGE=4_cts
  make -o .../spe_slice/views/spe_slice.lef top-route VIEW_STAGE=4_cts

then the flow's final report (``do-finish`` at 6 threads, on the same views)
and, once run R25's slice had its GDS, the GDS merge (``do-gds``) and the
picture (``make picture-top``, ``runs/spe.png``, from this run's final
database). This is
the first top built with chain 0's scan budgets at 10% of tb_clk's period
(run R23's fix of the constraints). Its tree was balanced against the
slice's Liberty latency of the tree-stage views (445.4 ps), which is an
estimate: run R23's views of a routed slice gave 501.0 ps.

2. Flow figures
===============

Synthesis 1 min 37 s, floorplan and placement 14 minutes.

Tree stage (14 min 55 s): 32 bands of 23.6 um (31 with ungated registers),
69 tap nets for the tree builder, 162 tap and delay buffers; reference
1,035.2 ps (slice latency 445.4 ps), register tap medians 1,017.7 to
1,048.0 ps. The scan reorder by clock leaf left 17 chains with 968 steps
between leaves and removed 44 buffers. Setup repair ended at -264.7 ps on
one endpoint, the scan input of the timebase's reset synchroniser, which
the flow's constraints time from scan_in[0] with the scan enable free (the
sign-off modes hold it); hold repair inserted 1,522 buffers in the
functional mode and 8 in shift, and after the slew repair's 900 buffers
hold read -8.9 ps (estimates).

Correction (run R31): the scan enable was not the cause. The flow's
constraints from the floorplan on held the top's exceptions without their
endpoints (the scan swap had rebuilt the flops that they named), so
set_max_delay 1000 covered every path from tb_clk, scan_in[0]'s among them,
and set_false_path -hold every tb_clk path, which is why hold repair left
that input alone.

Global routing (16 min 21 s): total overflow 471 (M2 214, M4 228, M6 29;
R23: 575), 1,342,071 um. Detailed routing at 7 threads, 47 min 41 s: 43,052
violations after iteration 0, then 6,093, 4,250, 137, 13, 1 and 1 after
iteration 6 (R23: 5).

The flow's final report (extracted, the tree-stage slice views): setup
-388.2 ps at the slow corner, TNS -66,845 ps, from the event unit's
sev_ready[0] to its capture registers (the evt_ready path of run R23);
hold -43.3 ps at the fast corner (the delay line into the epoch unit's
staged key), 958 hold endpoints failing, 317 pins over the slew limit, none
over the capacitance limit. Design area 245,347 um2 (86% of the core, the
eight slices included).

3. Sign-off run
===============

``signoff run signoff/spe.toml --only timing,routing,structure,levels -j 5
--out build/signoff/spe_r26``, on the final views of run R25's slice
(written after the top was built), both modes, every corner: SIGNOFF
PARTIAL, 17 minutes. drc, lvs, ir, power and the RTL checks were left out
for time; run R23 is the top's last whole run.

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -1,574.0 ps at SS (1,285 of 28,447 endpoints), the
                verdict's insert key into slices[4]'s ins_key[95], whose
                net inside the slice detours (run R25); -951.4 ps at TT
                (90), -631.5 ps at FF (29); chain outputs -57.2 ps at SS
                (scan_out[10]); hold -181.4 ps at SS (15), -160.3 ps at
                TT (260), -150.5 ps at FF (888), the worst scan_in[0] into
                the timebase's first scan flop
clocks          port registers up to 50.4 ps from their mean at SS (1 of
                645; R23: 54.0 ps, 43), clock slew 98.7 ps at TT at 21
                tb_clk pins (R23: 139.3 ps, 53)
electrical      324 pins over the slew limit at SS (worst 0.523 ns), 227 at
                TT, 276 at FF, 1 over the capacitance limit at FF (23.09
                fF); scan_in[0] has no port buffer
routing         1 violation, M3 spacing between VSS and a signal net
sdc             pass: chain 0's budgets at 10% of tb_clk's period (R23
                failed it)
levels          open: the slice's run had not ended when this check ran
structure,      pass
parasitics,
corners,
exceptions,
constrained
==============  ============================================================

Own checks (``make check-slvt check-channels check-skew``, with ``-o`` on
both levels' final GDS so that nothing was rebuilt), each first failing on
its bad input as it must:

==============  ============================================================
Check           Result
==============  ============================================================
SLVT share      pass: slice 18.56% (8,882 of 47,868 logic cells), top
                18.02% (13,441 of 74,599)
channels        pass: widest 10.812 um between slices
skew            fail: 213.3 ps at SS against 100 ps (R19: 300.8 ps); the
                top's registers 1,054.5 to 1,169.9 ps (spread 115.4 ps,
                R19: 259 ps), the slices' 1,097.9 to 1,267.8 ps, the top's
                mean 56.6 ps before the slices'; each slice alone spreads
                147.8 ps (R21's slice: 92.6 ps)
                At FF: 160.9 ps (R19: 232.6 ps), the top's registers
                spread 86.4 ps, the slices' 131.0 ps
==============  ============================================================

Flat timing was started and stopped in its bad-input run for time, and
idle power was not run on this build; their figures stay those of runs R19
and R18.

4. What it showed
=================

- The top routes nearly clean on the new slice views (1 violation).
- The constraints' fix of chain 0's scan budgets passes the sdc check.
- Port registers lie within 50.4 ps of their mean, one register over.
- The top's setup is set by the slice's detoured input nets (run R25).
  Its hold misses (888 endpoints at FF, R23: 1,043) were not read path by
  path beyond the worst, chain 0's scan input, which has no port buffer;
  the top was balanced to the tree-stage views' slice latency (445.4 ps),
  and the final views' latency was not measured in this run. A top on the
  views of a slice that routes clean, with a routed ECO of its own, comes
  next.
