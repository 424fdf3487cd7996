.. ----------------------------------------------------------------------------
.. r48_slice_clock_root.rst: record of the slice's clock root placement
.. ----------------------------------------------------------------------------

=====================================================================
R48: the slice's clock root cells moved below the memories
=====================================================================

1. What was run
===============

The slice was built again from synthesis through placement on a new
machine at commit 69efdf3 (8 threads): ``3_place.odb`` came out byte for
byte as R43's and R45's (sha256 245931e9). Two trial tree stages at 3
threads without setup or hold repair (``SKIP_SETUP_REPAIR=1
SKIP_HOLD_REPAIR=1``) followed, the flow as it was and the flow with
flow/spe_slice/clock_root.tcl, and each was read in an OpenROAD session of
its own: static drop on both rails with PDNSim, fed on every M5 shape
(``-source_type FULL``), at SS with placement estimates and a switching
activity of 0.1 on inputs and nets. Sign-off's own drop check runs at TT on
the extracted final database with the bench's activity, so these are
estimates for comparison only. Then ``make slice-cts`` at 8 threads at
commit c775500.

2. Cause
========

The trial of the flow as it was rebuilt R45's tree: 109 balance buffers
and branch medians from -5.8 to +44.4 ps, as in R43. Its trunk stands at
the middle of the sinks' extent, whose north edge the memories' clock pins
set:

========================================  =======================  ================
Cell                                      Master                   Origin (um)
========================================  =======================  ================
``clkbuf_0_clk``                          BUFx12f_ASAP7_75t_L      (86.13, 81.81)
``clkbuf_1_0__f_clk``                     BUFx12f_ASAP7_75t_L      (86.13, 82.08)
``root_gate.gate``                        ICGx4_ASAP7_75t_R        (85.97, 81.54)
``clkbuf_0_banks[0].bank.clk``            BUFx12f_ASAP7_75t_L      (86.13, 90.45)
========================================  =======================  ================

All four carry the switching current of the whole slice clock. They stand
at the east end of rows between bank 1's and bank 2's key memories, whose
M1 rails end at x = 87.318 um, the edge of bank 2's key memory halo. The
nearest M5 supply pair lies at x = 82.5 um; the next, at x = 87.9 um, is
beyond the rails' end, so the last 4.8 um of each rail is fed from one
side only. The estimate's worst drop on both rails lies there (VSS 2.58
mV at x = 87.26 um, y = 81.54 um), 1.8 times the next spot, the insert
queue's clock gates. R45's sign-off drop peak was at the same buffer.

3. Fix
======

After the tree is built, flow/spe_slice/clock_root.tcl finds the buffers
from the clk port to the root clock gate, the gate, and the buffers that
its output drives, and moves each one whose top lies less than 4 um below
the memories' lower edge straight south to that line; the stage's closing
detailed placement legalizes them. In the trial five cells moved, to y =
74.26 um, and the clock balance then placed 117 buffers with branch
medians from -5.8 to +39.0 ps.

The estimates of the two trials compare as follows.

=====================================  ==================  ==================
Static drop (SS, estimate)             Flow as it was      Root cells moved
=====================================  ==================  ==================
VDD, worst                             2.37 mV (0.38%)     1.45 mV (0.23%)
VSS, worst                             2.58 mV (0.41%)     1.45 mV (0.23%)
Worst spot                             clock root, row     insert queue
                                       end at x = 87.3 um  clock gates
=====================================  ==================  ==================

Scaled by that ratio, R45's sign-off figures (0.771% and 1.018%) would fall
to about 0.47% and 0.57%, close to R42's 0.540% and 0.550% at the insert
queue's gates; that is an estimate, not a sign-off figure.

4. Tree stage
=============

``make slice-cts`` at 8 threads at commit c775500 took 81 minutes (R43 at
4 threads: 3 h 00 min). It moved the same five cells and balanced the
branches with 117 buffers:

.. code-block:: text

   [INFO FLW-0967] Clock root: 32 cells, 5 moved below the memories.
   [INFO FLW-0993] Clock balance: 117 buffers; branch medians from -5.7 to +39.1 ps of the reference.
   worst slack max -104.85
   worst slack min -93.36
   worst slack max -1.62
   worst slack min 8.56

Against R43, the tree of R45:

=================================  ================  ================
Tree stage (placement estimates)   R43               R48
=================================  ================  ================
Setup, repair start (ps)           -91.9             -104.9
Setup, end (ps)                    -2.20             -1.62
Hold, repair start (ps)            -82.0             -93.4
Hold, end (ps)                     +8.17             +8.56
Hold buffers                       1,291             1,297
Balance buffers                    109               117
Static drop estimate, VDD / VSS    \-                0.23% / 0.23%
=================================  ================  ================

The drop estimate of the stage's database, read as in section 1, equals
the trial's, with its worst spot at the insert queue's clock gates.

5. Global routing
=================

``make slice-route`` followed at 8 threads at commit c775500. The global
routing stage took 47 minutes. Its first route (5 min 34 s) left no
overflow:

.. code-block:: text

   Total          2678759       1104534           41.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 755340 um

=============================  =================  =================
Global route stage             R45                R48
=============================  =================  =================
Overflow, first route          0                  0
Wire length (um)               756,973            755,340
Setup, repair start (ps)       -59.8, 1,205 ep    -223.6, 1,499 ep
Setup, repair end (ps)         -0.97, 1 ep        -13.3, 87 ep
Hold, repair end (ps)          -7.4               +9.28
=============================  =================  =================

The setup repair began and ended at bank 3's key memory, inserted 109
buffers and changed 1,085 cells (970 to a faster threshold); it stopped at
its bound of 300 iterations. The hold repair found 40 endpoints below its
margin of 10 ps and ended at +9.28 ps.

6. Scan enable tree
===================

Sign-off of R40, R42 and R45 listed the slice's scan_en port meeting logic
without a buffer. A placement of the slice with the top's scan enable
tree (``SCAN_ENABLE_TREE``, commit 3c242a3), rebuilt from synthesis at 3
threads, was read with ``make slice-report REPORT_STAGE=3_place`` against
R48's placement:

===================================  ================  ================
Placement (SS, estimates)            R48               With the tree
===================================  ================  ================
Loads of the scan_en port            4 buffers and a   1 buffer, the
                                     scan flop         tree's root
Scan enable tree buffers             \-                293
Func setup, worst and total (ps)     -15.0, -42.7      -7.3, -41.1
Hold, worst (ps)                     -0.5              -0.5
Cell area (um2)                      7,571.9           7,494.8
===================================  ================  ================

Since the setting lies in the slice's flow configuration, which synthesis
reads, the slice now starts again from synthesis. R48's tree stage and
route do not have the tree.

7. What was not run
===================

Detailed routing with the longer bound of commit 1e39fd3 had begun when
this record was written. The threshold ECO, fill and sign-off of a slice
with the moved root cells have not run, so the drop at sign-off is not
measured.
