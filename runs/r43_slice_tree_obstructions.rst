.. ----------------------------------------------------------------------------
.. r43_slice_tree_obstructions.rst: record of the slice's clock slew analysis
.. ----------------------------------------------------------------------------

=====================================================================
R43: the slice's clock slew and the tree builder's obstructions
=====================================================================

1. What was run
===============

OpenROAD sessions at 2 threads on run R40's final database with its SPEF
and the TT Liberty views, and on R37's tree-stage database with placement
estimates; the routed clock wire per layer from R40's final DEF. Then the
tree rebuilt three times from R37's placement in scratch sessions with the
flow's corners, padding, flags and legalization, measured at TT on
placement estimates before clock balancing: as the flow is (base), with the
strap keep-outs taken away for the tree builder's call only (nostrap), and
with ``-no_obstruction_aware`` added to the builder's flags (noobs).
Finally the slice's tree stage through ``make slice-cts`` at 4 threads
with the flag (commit ca19a2b), from R37's placement.

2. Where the slew is
====================

With R40's final database and SPEF the session gave sign-off's figures:
1,277 of 10,206 register clock pins over 60 ps at TT, worst 131.3 ps at
write_queue.entries[9].stored_entry[138]. They hang on 116 leaf nets of
the tree stage, each driven by a BUFx12f_ASAP7_75t_L with 8 to 19 sinks,
20 to 35 fF and an output slew of 16 to 26 ps, over 69 to 116 um of
routed wire, 4.6% of it on M3.

=====================================  =====  ============  ==================
Leaf buffers                           Nets   Pins over     Worst, routed /
                                                            tree stage (ps)
=====================================  =====  ============  ==================
Write queue entry gates, x = 60-72 um  48     613           131.3 / 111.4
Write queue entry gates, x = 116-127   52     543           99.0 / 105.2
Insert queue fixed gates, x = 32-38    16     121           79.1 / 79.9
=====================================  =====  ============  ==================

The leaf buffers of the write queue stand 26 to 76 um from their
registers. The tree stage had the miss already (1,305 pins over, 111.4 ps,
estimated); its report does not show it, since the Liberty limit is 320
ps. Routing on M3 did not cause it, nor a weak driver, a large fanout or a
clock gate driving a bank.

3. Cause
========

Each write queue entry's 169 registers spread over the slice's width,
and the tree builder gives each entry an H-tree of 16 leaves. The builder
is obstruction-aware by default; it reports 7 blockages from hard
placement blockages and placed macros with the strap keep-outs and 5
without them, for 8 memories and 5 keep-outs, so it merges neighbouring
obstructions. The keep-outs span the core's height, and merged with the
memories beside them they cover the register band below the memories;
leaf buffers whose branch points fell there went to the boxes' edges.
This reading rests on the placements and the counts; the builder's
source was not read. Runs R27 to R31 had no keep-outs.

=====================================  ========  ========  ========
Rebuilt tree (TT, estimates)           base      nostrap   noobs
=====================================  ========  ========  ========
Register pins over 60 ps               1,305     0         0
Worst register clock pin slew (ps)     111.4     29.7      29.7
Leaf to sinks' centroid, gated,        10.5 /    3.5 /     3.5 /
median / 95th percentile (um)          56.8      10.2      10.2
Register clock arrival spread (ps)     85.1      84.8      68.0
=====================================  ========  ========  ========

The base rebuild reproduced R37's tree. The slice's tree builder now runs
with ``-no_obstruction_aware`` (``SLICE_CTS_FLAGS``); the legalizer still
keeps cells out of the keep-outs and off the memories. Extraction raised
the leaf slews by up to 1.54 times on nets of that load, so about 46 ps
is expected routed, an estimate.

4. The tree stage with the flag
===============================

Against R37's tree stage:

.. code-block:: text

   R37  [INFO FLW-0993] Clock balance: 144 buffers; branch medians from -5.6 to +30.9 ps of the reference.
   R37  worst slack max -97.05     (1,728 endpoints)
   R43  [INFO FLW-0993] Clock balance: 109 buffers; branch medians from -5.8 to +44.4 ps of the reference.
   R43  worst slack max -91.88     (1,597 endpoints)
   R43  worst slack min -82.01

The stage took 3 h 00 min at 4 threads (R37: 2 h 22 min at 8), 2 h 21
min of it in the setup repair, which inserted 162 buffers; the hold
repair inserted 1,291 hold buffers for 977 endpoints. It ended at setup
-2.20 ps and hold +8.17 ps (R37: -3.00 and +8.69 ps) and a design area of
15,187 um2. Measured at TT on placement estimates with the script of
section 2, the tree stage's database has no register clock pin over 60 ps
of slew, the worst 29.7 ps, against 1,305 over and 111.4 ps on R37's;
the eight memory clock pins read 77.9 to 78.5 ps, as in R37.

``make slice-route`` followed at 6 threads. Its first global route (10
min 46 s) had no overflow, demand 41.22% and 756,973 um of wire (R40 on
R37's tree: 0, 42.38% and 778,912 um):

.. code-block:: text

   Total          2678761       1104266           41.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 756973 um

Its setup repair on the global route's parasitics began at -59.8 ps over
1,205 endpoints, where R40's had begun at -186.1 ps. It stood at -36.8
ps after 40 iterations in 40 minutes, and the run was stopped there,
since its route could not end within the working session.

5. What was not run
===================

The repair at global routing, detailed routing, the threshold ECO and
sign-off of a slice with this tree. The
memory clock pins read 77 to 80 ps at TT, each behind a clock balance
BUFx2_ASAP7_75t_L (flow/clock_balance.tcl delays each memory at its clock
pin) with 25 fF of load; they are outside the register pins that sign-off
counts. Sign-off's worst hold path of R40 and R42 at FF ends at bank 2's
key memory, whose clock passes such a buffer at 158.3 ps, so that it
arrives 140 ps after the launching write queue register's; that path was
read in the report only, and the balance's choice of cell was not
analysed.
