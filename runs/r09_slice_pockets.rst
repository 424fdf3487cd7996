.. ----------------------------------------------------------------------------
.. r09_slice_pockets.rst: record of the slice with its bank pockets kept clear
.. ----------------------------------------------------------------------------

=============================================
R09: slice placement with the pockets cleared
=============================================

1. What was run
===============

Two kinds of run: global placement followed at once by global routing, on
the slice's database after pin placement (no clock tree, so the clock and
scan enable nets are single unbuffered nets, and without the memory feed
buffers of the placement repair), to judge placement ideas quickly; and the
project's flow (``make slice-place``, ``make slice-cts``) with the chosen
measures in ``flow/spe_slice/pockets.tcl``.

2. Diagnosis
============

Each bank's pocket (the channel between its key and state memory, widened
below the state memory up to the next bank's key memory) opens only
downwards, since the memories block M1 to M4 and M5 runs vertically. In run
R07, 11,834 of the cells stood above the memories' lower edge. The router's
report named nets such as bank 0's read data: the net from the key memory's
read pin went to its read register in bank 1's pocket, across bank 1's key
memory:

::

   NET banks\[0\].bank.key_memory.read_data\[84\]
     banks\[0\].bank.entry\[111\]$_DFF_P_/D SDFHx1_ASAP7_75t_L 68.21 89.91
     banks\[0\].bank.key_memory.memory/rd_out[84] fakeram_256x128 1.08 73.10 MY

With the read registers held beside their pins, the compare logic that they
feed still went to the next bank's pocket:

::

   NET _09472_
     banks\[0\].bank.entry\[136\]$_DFF_P_/QN SDFHx1_ASAP7_75t_L 18.20 104.49
     _59269_/A1 OAI21x1_ASAP7_75t_R 66.36 82.05
     _41070_/A XOR2x2_ASAP7_75t_R 67.73 82.04

3. Placement ideas, judged at global routing
============================================

Global placement, then global routing with 30 extra iterations, on the same
database. Overflow is the router's total overflow (the sum over GCells, not
the count of GCells that R07 gives).

==================================================  ===========  =============
Idea                                                Density      Overflow
==================================================  ===========  =============
Soft blockage over each pocket above its foot +20   0.74         3,281
Soft blockage over each channel above the state     0.67         2,541
memory's lower edge (foot +42)
The same, read registers held beside their pins     0.67         2,555
Soft blockage over each pocket above its foot +10,  0.66         7,209
read registers held beside their pins
==================================================  ===========  =============

In the last run, the overflow lay over the upper pockets, on nets that
drive the same memory input in all four banks from one driver
(``arbiter.head[*]``, ``address[*]``): these runs leave out the memory feed
buffers that the flow's placement repair adds at each channel's foot, one
per bank. The flow takes the last setting (foot +10, registers held, and
the feed buffers), because only it keeps the random logic out of the
pockets; whether the feed buffers clear the rest is judged at the flow's
own global routing below.

4. The flow
===========

``make slice-place`` and ``make slice-cts`` with the pockets cleared:

==========================================  =================================
Figure                                      Value
==========================================  =================================
Placement, ideal clocks, SS                 WNS -9.5 ps, TNS -17.5 ps
After the tree, setup repair (2,251 s)      WNS +0.009 ps (R05: -25.0 ps);
                                            248 buffers, 628 cells resized
Hold repair after the tree                  6,193 endpoints; stopped with
                                            RSZ-0060 after 9,811 buffers at
                                            -40.6 ps (``age_limit[7]`` SI)
==========================================  =================================

The hold repair stopped the stage, so it wrote no database. Its worst
endpoint was a scan input; the endpoints were not sorted by kind in this
run (run R07 found scan inputs behind clock skew and memory inputs). A
second tree without repair was built to judge routing: -111.6 ps setup and
-121.0 ps hold, with placement parasitics.

5. Global routing of the flow's placement
==========================================

``make slice-route`` on the tree without repair (repairs after the tree and
at global routing switched off), stopped during the extra iterations. The
count of overflowing GCells fell from 11,928 (R07) to 6,344 after 15 extra
iterations (total overflow 35,371), again over the memories, now in the
upper parts of the pockets. The nets named most were buffer trees whose
nodes stood high in two channels and fed the memory feed buffers at the
channel feet:

::

   place9842 drives net9841
      feed_514/A 25.16 72.90
      feed_513/A 71.77 72.09
      place9842/Y 73.98 128.79

The timing-driven global placer had built and kept these buffers while the
nets still went to the memories' write pins high in every channel; the
feed buffers of the placement repair came after them and left the old
nodes in place. The flow now has the placer drop its buffers
(``GPL_KEEP_OVERFLOW`` = 0), so that the repair builds the trees once the
feeds stand at the channel feet; run R11 shows that this alone does not
clear the overflow.

6. Next
=======

Hold: balance the gated branches against each other, so that scan inputs
need fewer buffers, and count the memory inputs' buffers per channel; then
run the hold repair with a budget that fits the channels.
