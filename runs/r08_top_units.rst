.. ----------------------------------------------------------------------------
.. r08_top_units.rst: record of the top's placement after the unit mapping
.. ----------------------------------------------------------------------------

=========================================
R08: top placed with units mapped apart
=========================================

1. What was run
===============

The top of run R06 was synthesized again with each unit, and each SipHash
half-round, mapped by ABC on its own and flattened afterwards
(``keep_hierarchy`` in the RTL, removed in ``flow/synth.tcl`` after mapping),
and with the RTL changes below. It was then floorplanned, placed and
repaired with the project's flow in a build folder of its own, against the
placed slice's abstract, with ideal clocks and placement parasitics. The run
came before the memory feeds and the ``scan_en`` buffering of
``flow/place_prepare.tcl``, and its database is not the one in the main build.

2. Diagnosis
============

The SipHash adders were built as prefix adders by the Kogge-Stone map, but
ABC mapped the flattened top as one block and its area recovery stretched
every path up to the longest one, the event counter's 1.3 ns. A delay target
for ABC changed nothing, because it is one number for the whole block.

3. Changes
==========

The event counter counts a registered step, and a read adds the step still in
its register, so the verdict counts read as before. The admission window
compares the 96-bit keys a cycle ahead and registers the result, with a
separate compare for the admission directly ahead. The output buffer writes
every result into its free tail entry, and its transfer is registered before
it reaches the intake at the west end, with the buffer one entry deeper (15).
The event merge has its capture register at the spine centre. Latency stays
13 cycles and throughput 1000 per 1,000 cycles. ``COUNT_EVENT`` now includes
an event one cycle later than before, which the interface states, and events
leave one cycle later, which it leaves free.

4. Results
==========

===============================  ================  ================
Figure                           R06               R08
===============================  ================  ================
Synthesis WNS (ideal, no wires)  -336.2 ps         +246.9 ps
Failing endpoints at synthesis   237               0
Global placement, before repair  -491 ps, 4,703    -568 ps, 32
After placement repair           -416.3 ps         +54.5 ps
Standard cells                   54,195            66,900
Standard-cell area               8,002 um2         9,121 um2
Flops                            12,420            12,903
SLVT share after repair          10.0%             19.1%
===============================  ================  ================

After repair no endpoint fails and the worst register-to-register slack is
+64.6 ps. The top is now about 66,900 cells against its ceiling of 34,000,
partly because about 70 flops that hold constants are no longer removed
across unit boundaries. No clock tree or routing was run, and nothing was
proved equivalent; the changes rest on the bench and the mutants (27 of 30,
17 of 20).
