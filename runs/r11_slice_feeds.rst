.. ----------------------------------------------------------------------------
.. r11_slice_feeds.rst: record of the slice without the placer's kept buffers
.. ----------------------------------------------------------------------------

================================================
R11: slice placed without the placer's buffers
================================================

1. What was run
===============

``make slice-place``, ``make slice-cts`` and ``make slice-route`` with the
pockets of run R09 cleared and ``GPL_KEEP_OVERFLOW`` = 0, so that the
timing-driven global placer keeps none of its buffers and the placement
repair builds the trees after the feed buffers stand at the channel feet.
The tree was built without repair (``SKIP_SETUP_REPAIR``,
``SKIP_HOLD_REPAIR`` and ``SKIP_INCREMENTAL_REPAIR`` set to 1), and global
routing was stopped after 20 extra iterations.

2. Figures
==========

=========================================  ================  ================
Figure                                     R09               R11
=========================================  ================  ================
Placement WNS, ideal clocks, SS            -9.5 ps           -16.9 ps
Placement TNS                              -17.5 ps          -364.4 ps
Tree without repair, setup at SS           -111.6 ps         -144.8 ps
Tree without repair, hold at FF            -121.0 ps         -123.9 ps
Overflowing GCells, extra iteration 15     6,344             6,458
Overflowing GCells, extra iteration 20     \-                6,208
Total overflow, extra iteration 15         35,371            66,325
=========================================  ================  ================

3. Diagnosis
============

Correction (run R12): most of this run's overflow lay on the clock nets of
the gated branches, which the tree builder had given routing rules of
their own; without them the same tree overflowed by 3,367 in total. The
reading below, made from the GCells' positions alone, is superseded.

The change did not clear the overflow: the count of overflowing GCells
stayed near 6,300 and the total overflow rose. The congestion moved from
the upper pockets to their lower parts and to the band just below the
memories (x = 40, 80 and 120 um, y = 60 to 100 um), where the nets of the
read registers, the feed buffers and the repair's new trees all pass the
pocket mouths. Setup at placement is worse without the placer's buffers.
The setting stays in the flow for the next run, which must take the
pockets' mouths into account: fewer nets through each mouth (the compare
logic of each bank next to its read registers), or the read registers at
the mouth rather than up the channel.
