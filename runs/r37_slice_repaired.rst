.. ----------------------------------------------------------------------------
.. r37_slice_repaired.rst: record of the repaired slice's layout
.. ----------------------------------------------------------------------------

=====================================================================
R37: the slice of the repaired RTL, with the strap keep-out
=====================================================================

1. What was run
===============

The slice of the repaired RTL (run R36) from synthesis through ``make
slice-place`` and then ``make slice-finish``, at 8 threads, on a new
machine with an empty build. Three flow changes come with it:

- the hard placement blockage over each M5 supply pair with a tap column
  up to 1.35 um east of it (flow/spe_slice/strap_keepout.tcl), taken from
  run R35 without R35's wider clock cell spacing;
- the bank read registers' split between the key and the state memory,
  counted from the entry register's width, which the client's window scale
  code widens by 3 bits;
- shift mode holds scan enable on the scan flops' SE pins, so that the tree
  stage's shift-mode hold repair sees the registers behind the clock gates.

2. Results
==========

Synthesis and the scan swap gave 10,206 scan flops (R27: 10,032). The
strap keep-out blocked the same five pairs as in R35 (x = 33.72, 49.92,
76.92, 130.92 and 174.12 um), and the bank read registers were held beside
their read pins, with the split counted at 30 stored state bits (entry
registers of 158 bits; 27 and 155 before the change):

.. code-block:: text

   [INFO FLW-0936] Held 644 bank cells beside their memories' read pins.
   [INFO FLW-0959] Strap keep-out: 5 of 33 M5 pairs blocked (x = 33.72, 49.92, 76.92, 130.92, 174.12 um).
   [INFO FLW-0975] Scan chains stitched: lengths 5103 in 2 chains.

The tree stage took 2 h 22 min (R27: 45 min). Its setup repair began at
-97.1 ps over 1,728 endpoints and ran 1,000 iterations before it reached
its tenth of the failing endpoints, most of the time with the worst
endpoint at a state memory's write data, where it stood at -40.5 ps for
an hour. The shift-mode hold repair found no violation, because the
functional constraints already hold the scan inputs' hold checks:

.. code-block:: text

   [INFO FLW-0993] Clock balance: 144 buffers; branch medians from -5.6 to +30.9 ps of the reference.
   [INFO RSZ-0040] Inserted 167 buffers.
   [INFO RSZ-0032] Inserted 1308 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   worst slack max -3.00
   worst slack min 8.69
   Design area 15189 um^2 53% utilization.

The table compares the stages with those of R27, the last slice built from
synthesis.

=====================================  ============  ============
Figure                                 R27           R37
=====================================  ============  ============
Placed, worst setup slack (ps)         \-            -15.0
Tree stage, setup after repair (ps)    -3.8          -3.0
Tree stage, hold after repair (ps)     +8.1          +8.7
Hold buffers of the tree stage         1,207         1,308
Utilization after the tree stage       \-            53%
=====================================  ============  ============

The flow's own report of the tree stage (reports/4_cts_final.rpt) is
written before the repair, so its figures (-347.4 ps, 3,723 hold
violations) are those of the tree as built.

The first global route took 26 minutes with all 30 of its extra
iterations and left a total overflow of 560, 551 of it on M5, where the
supply straps run (R27: 64; R35: 438):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              639769        264004           41.27%             0 /  0 /  0
   M3              761010        415794           54.64%             0 /  0 /  0
   M4              718366        281425           39.18%             1 /  1 /  9
   M5              559616        200049           35.75%             0 /  9 / 551
   Total          2678761       1161272           43.35%             1 / 10 / 560

The demand rose from 40.31% (R27) to 43.35%, with 174 more flops, 101
more hold buffers and 167 setup buffers of the tree stage's repair. The
congestion report's last markers lie at the south edge at x = 44.5 um,
among the insert queue's gated clock nets and the port nets, as in R35.
At the fifth congestion iteration the report held 1,472 markers, 1,456 of
them horizontal, most on gcells without horizontal capacity between x = 88
and 106 um and y = 90 and 150 um, among the memories of the middle banks.
The cause of the final M5 overflow was not analysed further in this run. On the
global routes' parasitics, the repair at global routing began at -179.7 ps
over 1,797 endpoints, at the lookup's response offset:

.. code-block:: text

   [INFO RSZ-0094] Found 1797 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 179 out of 1797 (10.00%) violating endpoints...

It reached -96.1 ps after 290 iterations and stood at -124.3 ps after 367,
each repair routing its nets again among the overflowed gcells, so it was
not converging, and the run was stopped there, 77 minutes into the stage.

3. What was not run
===================

Detailed routing, the threshold ECO, the views, the sign-off run and the
scan shift simulation of the repaired slice. With the
overflow at 560, detailed routing is expected to leave violations, against
the rule of routing in detail only with no overflow.
