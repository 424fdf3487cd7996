.. ----------------------------------------------------------------------------
.. r36_rtl_repairs.rst: record of the bench on the repaired RTL
.. ----------------------------------------------------------------------------

=====================================================================
R36: the bench, coverage and mutants on the repaired RTL
=====================================================================

1. What was run
===============

Five faults seen at the ports were mended in the RTL after the freeze (the
specification's freeze list gives each change and its test):

- a STATUS read showed the key, staging and epoch of writes accepted after
  it, and software saw the epoch go back;
- a descriptor was transferred at the edge at which the intake took a core
  reset, and never answered;
- a slice withdrew its room with a reserve of 18 writes where the round trip
  needs 9, so random traffic lost a cycle now and then;
- an aging sweep that waited only for the event port asked for idle cycles,
  which cannot make event room, and held the input;
- window scaling did not follow RFC 7323 (section 2.2): a client or server
  without the option, a client scale above 6, and a SYNACK write during a
  handshake each gave wrong windows.

Each fault has a check in the bench that fails on the RTL before the change
(the runs ``config``, ``resets``, ``workload``, ``backpressure`` and the new
run ``wscale``). The bench was then run by ``signoff run signoff/spe.toml
--only lock,design,bench,coverage,mutants -j 6`` on the repaired RTL, and
every run again with six slices (``make bench-slices BENCH_SLICES=6``).

2. Results
==========

The checks' messages on the RTL before the change, eight slices:

.. code-block:: text

   STATUS read accepted at cycle 796 shows the key valid, which a write accepted 1 cycles later completed
   STATUS read accepted at cycle 5411 shows epoch 1 mod 4, and the client SYN accepted at cycle 5412 shows epoch 0 mod 4: the epoch went back
   descriptor transferred at edge 5 after rst_n fell, where din_ready must be low at edge 5 and later: it is never answered
   workload: window 23 (cycles 25518 to 26517) accepted 995 descriptors, fewer than 1000
   mass expiry: din_ready low for 696 cycles in a row, more than 32
   expiry with the event port held: window 1 (cycles 27600 to 28599) accepted 0 descriptors, fewer than 950
   wscale case a: server window 52057 left as 6, expected 52057
   wscale case b: client window 40 left as 40, expected 80
   wscale case c: ADMIT result wscale 6, expected 15
   wscale case d: server window 14752 left as 1844, expected 28

The table compares the figures before and after the change.

=======================================  =============  ==============  ==============
Figure                                   Before, 8      After, 8        After, 6
=======================================  =============  ==============  ==============
Workload, worst of 40 windows            995            1000            1000
Workload, mean accepted per window       999.60         1000.00         1000.00
Mass expiry, longest din_ready stall     696 cycles     2 cycles        3 cycles
Mass expiry, worst window                10             992             991
Event port held, worst window            0              1000            1000
=======================================  =============  ==============  ==============

The workload run looks up a flow with 84.0% of its 40,000 descriptors, with
up to 2,000 connections admitted at once. The sign-off command's other
figures: 16 of 16 bench items pass (12 of 12 runs with six slices), line
coverage 100% (1,304 lines), branch coverage 99.8% (463 of 464, the miss at
the slice's idle request), and mutants caught 26 of 30 and 17 of 20 in
control logic, both passing. The seven survivors are the ones that runs R33
and R34 left. The reference model's tests pass (90).

The bench with six slices keeps arrays indexed by slice at eight entries:
Verilator 5.046 loses pushes and pops on queues held in an array of six,
which a standalone case showed.

3. What was not run
===================

Gate-level simulation of the repaired RTL and the bench's six-slice runs at
gate level. The mass expiry checks ask for at least 950 descriptors per
window and stalls of at most 32 cycles, where the idle cycles come from the
expiries' own writes; those bounds are the bench's, and the specification
states none.
