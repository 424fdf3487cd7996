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

3. Next
=======

Each shared memory input must be fed from the logic band below its own
channel: one buffer per channel at the channel's foot, placed by a floorplan
script, or a driver per bank in the RTL. ``scan_en`` must be buffered
explicitly, because the resizer skips an input held by case analysis. Hold
repair then needs its margin counted against the channel area. Neither has
been done, so the slice has no routed database, GDS or views yet.
