.. ----------------------------------------------------------------------------
.. r15_slice_eco.rst: record of the slice's first ECO on its routed database
.. ----------------------------------------------------------------------------

=======================================================
R15: repair on the slice's routed database, and reroute
=======================================================

1. What was run
===============

``make slice-route`` with the routed database's ECO (``flow/route_eco.tcl``)
added after detailed routing. The ECO reads run R13's detailed route, which
the build keeps as ``5_2_route_drt.odb`` (R13's route stage is unchanged, so
the build did not route again), extracts it with OpenRCX and the platform's
rules, and reads the result for the slow and the fast corner. With those
parasitics the flow's own figures equalled the sign-off command's of run R13
exactly: setup -476.0 ps at SS, hold -29.1 ps at FF, 883 pins over the slew
limit (the sign-off run counted 875 at SS).

2. Repair
=========

The repair ran at 6 threads; setup repair, which works on one endpoint at a
time, took about an hour of the stage's 75 minutes.

==========================================  ==========  ==========  ==========  ======
Step                                        Setup (ps)  TNS (ps)    Hold (ps)   Slew
==========================================  ==========  ==========  ==========  ======
Routed, extracted                           -476.0      -540,673    -29.1       883
Port buffers on scan_out[0] and [1]         \-          \-          \-          \-
Slew repair (86 buffers, 11 resized)        -476.0      -518,505    -29.1       446
Setup repair, worst 10% (181 of 1,814)      -4.1        -5.8        -35.0       197
Hold repair, margin 10 ps (493 buffers)     -4.1        -5.8        +10.0       197
==========================================  ==========  ==========  ==========  ======

Setup repair inserted 306 buffers, removed 9, resized 1,243 cells (1,100 of
them to a faster threshold), swapped pins on 23 and cloned one. Legalisation
moved only the new and resized cells, the others being locked meanwhile.
4,192 nets changed their pins or moved.

These figures are an estimate, and an optimistic one: every net that the
repair touched, a resized cell's nets among them, is timed with placement
estimates in place of its routed wire, and the nets through the congested
band were the ones whose routed wires were long.

3. Routing the changed nets alone
=================================

The first version of the ECO destroyed only the wires of the 4,192 changed
nets and routed globally again (the incremental global route could not be
used: started before the repair, it made global routing the parasitics'
source and the setup repair stopped with GRT-0703). Global routing saw the
kept wires as blockages and ended with a total overflow of 7,381; the
detailed router reported 3.9 million violations after its first iteration,
23 minutes in, and then stopped with a segmentation fault. So the ECO now
keeps the repaired placement and routes every signal net again, globally and
in detail, with the route stage's own settings (``flow/route_again.tcl``).

4. Reroute
==========

The reroute (``flow/route_again.tcl``, 6 threads) destroyed the wires of
all 46,715 routed signal nets and routed 47,603 nets globally with the route
stage's settings: total overflow 2,185 (M2 1,580, M4 558), against 1,247
for the same settings before the repair (run R13), and 808,148 um of wire
against 793,329, in 12 min 41 s. The repair's cells went into the band
below the memories where the overflow already was.

Detailed routing gave 66,651, 33,915, 33,293, 14,615 and 10,573 violations
after iterations 0 to 4 (R13: 63,701, 31,477, 31,388, 12,920 and 8,896),
12 to 18 minutes an iteration at 6 threads. It had not reached its last iteration when the work stopped, so
there is no routed database, extraction or sign-off run of the repaired
slice yet, and the top's runs R16 and R17 use the slice of run R13.

5. Next
=======

- Finish the reroute and extract it: the repair's figures above are
  estimates until then.
- The repair adds its cells where the band is fullest. The next attempt
  should give the repair room (a lower placement density in the band, or
  a larger slice towards the 53% of the specification) rather than route
  the same placement again.
