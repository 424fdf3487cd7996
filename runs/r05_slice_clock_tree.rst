.. ----------------------------------------------------------------------------
.. r05_slice_clock_tree.rst: record of the slice's first clock trees
.. ----------------------------------------------------------------------------

=========================================
R05: slice clock tree and gate enables
=========================================

1. What was run
===============

``make slice-cts`` on the slice placed in the 172.5 x 158.2 um outline, with a
BUFx12f, BUFx8 and BUFx4 tree on M5 and the SRAM clock pins hung on the
register tree after the tree was built (``flow/clock_hang.tcl`` and
``flow/clock_repair.tcl``). The first tree was built on the RTL of R02, the
second on the RTL with the changes below.

2. Diagnosis
============

Before repair, the first tree failed setup at 1,509 endpoints, worst
-169.7 ps, TNS -76,014 ps. The clock arrival at the flops spread from 375 to
437 ps (mean 411 ps), and the 80 clock gates were reached at a mean of 281 ps,
so a gate's enable had about 130 ps less than a flop-to-flop path. The worst
path ran from the insert queue's binary head index through its decode, the
head entry's field select and a key compare into the enable of every entry's
second gate, about 800 ps of logic:

::

   Startpoint: insert_queue.head_index[2]$_SDFFE_PN0P_
   Endpoint: insert_queue.entries[22].dynamic_gate.gate
             (rising clock gating-check end-point clocked by clk)
     424.1 ^ insert_queue.head_index[2]$_SDFFE_PN0P_/CLK
    1327.0   data arrival time
    1277.2 ^ insert_queue.entries[22].dynamic_gate.gate/CLK
    -144.9   slack (VIOLATED)

Of the 1,390 endpoints that failed in a tree built the same way, 906 were
insert-queue entries, 261 event-queue entries, 117 in the write queue and 43
gate enables. Setup repair on this tree reached -35.5 ps after 460 of its
steps in 45 minutes and was stopped.

3. Fix
======

The insert and write queues got one-hot head and tail pointers, so no decode
sits on a select. The gate of an entry's changing fields now opens on a
superset of its old enable, and the exact decision moved into the data path
as an AND-OR hold of the old value, which synthesis does not turn back into
an enable. The lookup computes its install and refresh results for all four
candidates before the hit is known, and the write queue compares slots a
cycle earlier from registered rows. Ports behave cycle for cycle as before:
the eleven bench runs pass, coverage is 100% of lines and branches, and the
mutants hold 26 of 30 and 16 of 20.

4. Results
==========

=============================  ===============  ===============
Figure                         First tree       Second tree
=============================  ===============  ===============
Cells after synthesis          39,706           41,146
Placed WNS, ideal clock        -10.8 ps         -3.1 ps
Failing endpoints, tree built  1,509            1,367
WNS, tree built, no repair     -169.7 ps        -74.8 ps
TNS, tree built, no repair     -76,014 ps       -4,005 ps
WNS after repair               -35.5 ps (cut)   -25.0 ps
=============================  ===============  ===============

The second tree's repair held its worst slack at -25.0 ps on an event-queue
register, launched from an ungated register that the tree reaches late, while
TNS fell to -3,997 ps. It was stopped after 264 steps, and repair after the
tree now works through the worst tenth of the failing endpoints. The SRAM
clock pins were joined to leaf nets whose drivers stand 56 to 115 um away,
which leaves the SRAMs later than the flops around them. Neither is solved
here.
