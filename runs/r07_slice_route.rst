.. ----------------------------------------------------------------------------
.. r07_slice_route.rst: record of the slice's first global routes
.. ----------------------------------------------------------------------------

=========================================
R07: slice global routing over the macros
=========================================

1. What was run
===============

``make slice-route`` three times on the slice of run R05: twice with the
SRAM clock pins hung on the register tree (the first with hold repair after
the tree, the second with hold repair stopped by RSZ-0060 at its buffer
limit), and once with the SRAMs on the tree builder's macro tree and no
repair after the tree (``SKIP_SETUP_REPAIR``, ``SKIP_HOLD_REPAIR`` and
``SKIP_INCREMENTAL_REPAIR`` set to 1), so that routing could be judged on its
own. Global routing did not converge in any of them and was stopped during
its extra iterations, so no run reached detailed routing.

2. Diagnosis
============

The congestion report after 15 extra iterations lists 10,126 overflowing
GCells, 9,624 of them with no capacity, all in the macro row (y = 73 to
157 um) over the memories:

::

   violation type: Horizontal congestion
           srcs: net:net10186 net:net14080 net:net14094
           comment: capacity:0 usage:3 overflow:3
           bbox = (45.0300, 127.6800) - (45.6000, 128.2500) on Layer -

The memories block M1 to M4, and M5 runs vertically only, so nothing can
cross a memory horizontally inside the slice's layers. The nets named in the
report drive the same pin of two to four memories (the write data of the
key and state words, which the write queue's head drives to every bank, and
the row address that banks 0 and 1, and banks 2 and 3, share). Placement
put their buffers in one bank channel, and the routes to the memories of the
next channels cross the memories in between. In the hold-repaired run, 6,426
endpoints needed hold buffers (SRAM inputs behind late SRAM clocks and
scan inputs behind clock skew), which crowded the channels further.

With the SRAMs on the macro tree and no repair, the tree gave these figures
at SS (setup) and FF (hold), with placement parasitics:

===========================  ==============
Figure                       Value
===========================  ==============
Cells after the tree         44,023
Setup WNS                    -85.4 ps
Hold WNS                     -119.4 ps
Clock nets                   1,807
``scan_en`` terminals        10,113, unbuffered
===========================  ==============

3. Fixes tried
==============

Two fixes followed, each judged at global routing or before it.

The first gives every memory input that reaches memories in several bank
channels one buffer per channel, placed at the channel's foot below the
macro row (``flow/place_prepare.tcl``, 501 buffers), and releases
``scan_en`` for the design repair, which then buffered it (383 buffers in 3
nets). Placement met timing (WNS +0.6 ps with ideal clocks), and the tree
without repair read -144.7 ps setup and -116.6 ps hold. Global routing still
overflowed, in 11,928 GCells after 5 extra iterations, again over the
memories. The nets named now were buffer trees of the resizer whose nodes
stand high in two different channels:

::

   net10181 place10180 BUFx2  32.508 126.63
   net10181 place10181 BUFx2  105.678 126.63
   net10181 place10182 BUFx2  37.962 102.33

The second blocked each channel for cells above its lowest 20 um, and the
room below the shorter state memory with it. Detailed placement then failed
(DPL-0036) with buffers and cells next to the state memories left in the
blocked parts, and the blockage was taken out again.

4. Next
=======

Buffer trees must be kept out of the channels, or built with the channels
in view: a partial blockage that lets the legalizer finish, or the trees
rebuilt after placement with their nodes in the logic band. Hold repair then
needs its buffers counted against the channel area. The slice has no routed
database, GDS or views yet.
