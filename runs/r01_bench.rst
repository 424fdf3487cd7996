.. ----------------------------------------------------------------------------
.. r01_bench.rst: record of the first full bench and mutant runs
.. ----------------------------------------------------------------------------

=============================
R01: bench and mutants on RTL
=============================

1. What was run
===============

``signoff run --only design,bench`` and ``--only mutants`` on the RTL of the
top with its eight slices, with the eleven runs of ``spe_tb``.

2. Findings and fixes
=====================

The first bench run failed nine of eleven runs on two faults. The result of a
server SYN-ACK carried the state after the install (2) where the bench
expected the state found (1). The interface document now states that the
state field is the state after the descriptor's own write, which tells the
editor that the offset is in place, and the model and bench follow it. Reads
of registers written at cycle 1 were answered at cycle 11, so they returned
writes accepted up to ten cycles behind them::

    BENCH ERROR cycle 590: configuration read (accepted at cycle 577)

Those registers are now read at cycle 1 and the answer travels in the data
field of the descriptor.

The workload then accepted 969 descriptors per 1,000 cycles. A slice dropped
``rsp_room`` as soon as one insert waited in its queue, because the queue held
only the 16 promised entries and two more, and inserts wait for quiet bank
cycles. Six spare entries, a longer wait before inserts, moves and the sweep
ask for idle cycles, and a write wait of 15 cycles at reset brought it to
1000.

3. Results
==========

The figures before and after the fixes are compared below.

=================================  ========  ========
Figure                             Before    After
=================================  ========  ========
Bench runs passing                 2 of 11   11 of 11
``bench_accept_per_kcycle``        969       1000
``bench_latency_cycles``           13        13
Mutants caught, all modules        \-        21 of 30
Mutants caught, control logic      \-        14 of 20
=================================  ========  ========

The simulated time of all runs is under 1 s, and the bench step took 42 s
with its build. The mutant run took 14 minutes on six cores. Nine mutants over
all modules survive, most in slices other than slice 0 (displacement,
insert-queue updates, forwarding corners) and one in the classification of a
server SYN. They are listed in the pending file and need better tests.
