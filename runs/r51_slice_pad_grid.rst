.. ----------------------------------------------------------------------------
.. r51_slice_pad_grid.rst: record of the slice with its supply pads on the M3 tracks
.. ----------------------------------------------------------------------------

=====================================================================
R51: the slice with its supply via pads on the M3 tracks
=====================================================================

1. What was run
===============

The slice was built from a clean build folder with ``make slice-route``
at 8 threads, from synthesis, at commit a5885cf (the RTL of commit
c2fd95e; the slice's flow files are the same at 7158cb2). The top was
started beside it on the slice's tree-stage views (section 7). The test
command ran from a clean checkout of commit a5885cf through ``.ci/run``.

2. Cause of the M3 gaps
=======================

The M5 supply straps reach the M1 rails through via stacks, each of which
leaves a pad on M3 (90 by 28 nm from the M2 to M3 via and 80 by 34 nm from
the M3 to M4 via, one over the other) centred under its strap. M3 runs
north to south on tracks at 9 nm plus 36 nm steps, 18 nm wide. With the
straps at an offset of 0.300 um and a VDD to VSS spacing of 0.072 um,
pdngen on run R50's floorplan put every pad off the tracks:

=====  ===========  ===============  =====================================
Net    M3 pads      Centre off its   Nearest track on the far side
                    track by
=====  ===========  ===============  =====================================
VSS    14,016       3 nm             15 nm from the pad
VDD    13,980       15 nm            3 nm from the pad
=====  ===========  ===============  =====================================

A wire on the track 3 nm from a VDD pad would overlap its spacing, so the
router never used those stretches. The track 15 nm from a VSS pad looks
usable where a wire ends just short of the pad, and at R50's three places
the router's last iterations left a 15 nm patch on such a wire end, 1 nm
into the pad's extent, and could not move it. All three gaps of the
customer's report and of R50 are beside VSS pads.

The straps now stand at an offset of 0.297 um (the slice) and 2.097 um
(the top) with a spacing of 0.096 um, so that both straps of a pair, 0.216
um apart (six tracks), centre their pads on a track. A pad then covers its
own track and both neighbours, and the next tracks stand 18 nm off, the
kit's spacing. The same pdngen run read 0 of 27,996 pads off the tracks,
with the same via definitions and cuts (13,998 stacks). At the top the
offset also puts a regular pair into the 2.4 um columns between the outer
slices' halos and the core's edges; at 0.297 um the east column had none,
and pdngen added a pair of its own to feed the column's rows, off the
tracks (2,500 of 54,996 pads, found by the check below on R51's first top
floorplan).

The floorplan check (``make check-floorplan``) gained an item, pad_grid,
which fails on any supply via pad on M3 whose centre is off the M3 tracks.
Its failing case adds one VSS via 3 nm east of a regular one:

.. code-block:: text

   FLOORPLAN pad_grid      FAIL  1 of 27997 supply via pads on M3 off its tracks, first VSS M3 pad at (174.140, 118.243)
   FLOORPLAN pad_grid      PASS  0 of 27996 supply via pads on M3 off its tracks

The test command runs both on the slice it builds to global placement.
From a clean checkout of commit a5885cf, ``.ci/run`` passed in 893 s with
both lines above in its log.

3. Slice layout
===============

Synthesis gave 41,610 cells (R50: 42,029, before the assertion change
of commit c2fd95e). The stages' figures, against R50's:

=================================  ====================  ====================
Stage                              R50 (783b5b0)         R51 (a5885cf)
=================================  ====================  ====================
Tree stage, time                   64 min                73 min
Clock balance buffers              119                   166 (branch medians
                                                         -5.7 to +44.6 ps)
Tree stage setup, end (ps)         -2.60                 +0.12
Tree stage hold, end (ps)          +8.56                 +10.0, 1,358 hold
                                                         buffers
Global route, time                 72 min                84 min
Global overflow                    0                     0
Global wire length (um)            761,866               736,879
Repair at global routing, setup    -214.5 to -28.8 ps,   -201.9 to -9.77 ps,
                                   237 endpoints         59 endpoints
Repair at global routing, hold     -4.6 to +9.9 ps       -5.6 to -5.8 ps, at a
                                                         scan input of bank
                                                         1's entry register
Detailed routing, violations       35,589 at the first   45,032 after the
                                   pass, 94 after 13,    first pass, 240 after
                                   8 after 30            13, 217 after 14
=================================  ====================  ====================

The setup repairs ran with the same bounds (the worst tenth of the
failing endpoints, 300 iterations at global routing). Detailed routing
ran at 8 threads beside the top's global and detailed routing (paused
during iterations 14 and 15); its late iterations took 5 to 15 minutes each,
against 1 to 8 in R50, with 200 or so violations spread over the die
(the router's report after iteration 10: 311 end-of-line keep-out, 223
short, 75 metal spacing, 69 end-of-line spacing and 36 cut spacing
markers). After iteration 15 they gathered in dense spots, such as 20 on
M2 near (145, 55) um and 11 near (70, 75) um. Around six such spots the
cells (fill and taps aside) cover more of an 8 um square than in R50's
global-route database: 0.54 against 0.50 at (145, 55), 0.73 against 0.68
at (70, 75), 0.70 against 0.56 at (120, 70), 0.74 against 0.73 at (155,
70), 0.58 against 0.48 at (150, 60) and 0.71 against 0.63 at (65, 75) um.
The router ended its 30 iterations with 19 violations (111 after 20, 56
after 27, 20 after 28), after 4 h 1 min. The threshold ECO's session then
read setup -110.0 ps and hold -13.5 ps (636 cells swapped; one hold
endpoint that its passes could not mend), and fill, finish and the GDS
followed.

4. Gaps under 18 nm
===================

The metal spacing check read the slice's final GDS (``klayout -b -r
scripts/check_spacing.py``, after its bad case) and found no gap under
18 nm on M1 to M3, where R50's GDS had 3 on M3:

.. code-block:: text

   SPACING M1  PASS  0 places under 18 nm (0 edge pairs) among 1288075 shapes
   SPACING M2  PASS  0 places under 18 nm (0 edge pairs) among 1039900 shapes
   SPACING M3  PASS  0 places under 18 nm (0 edge pairs) among 1014612 shapes
   SPACING PASS

5. Sign-off
===========

``signoff run signoff/spe_slice.toml -j 8 --record`` was started on the
finished slice; it had not ended when this record was written. The checks
that had ended read:

=====================  ==============================================
Check                  R51
=====================  ==============================================
slack                  setup -110.0 ps at SS (1,250 of 21,204
                       endpoints, 37.76 ns in all), from bank 2's
                       entry register into the lookup's response
                       offset; hold -5.3 ps at SS, -8.9 ps at TT and
                       -13.5 ps at FF, one endpoint: bank 0's entry
                       register into a scan input of insert queue
                       entry 11's key (open)
routing                19 router violations, 13 of them M2 shorts and
                       3 M4 shorts, most between VDD or VSS and a
                       signal net beside the supply via stacks, such
                       as VSS and net11674 at (71.577, 76.140) um
                       (open)
lvs                    11 shorts, VDD and VSS to signal nets among
                       them, where the router's shorts lie (open)
electrical             137 slew pins at SS, 56 at TT, 55 at FF (open)
equiv, bench,          pass
coverage, power,
corners, parasitics
=====================  ==============================================

Against R50 the slice is worse in setup (-110.0 against -103.6 ps), hold
(-13.5 against +0.6 ps at FF), router violations (19 against 8), LVS
shorts (11 against 1) and slew pins (137 against 125), and against the
figures before the repairs still better in router violations (273), LVS
shorts (42) and slew pins (200), and worse in setup (-69.5 ps) and hold
(-3.5 ps at FF). Whether the supply shorts come from the stacks' new
places was not traced.

6. Trial: the launching flops at the fastest threshold
======================================================

A trial on R50's routed database, in an own session with the parasitics
of its threshold ECO, tested the one threshold move that the ECO leaves
out, the scan flops, on the slice's setup miss. The failing paths' 33
launching flops at LVT went to SLVT (SDFHx1_ASAP7_75t_SL, the same
footprint and pins): the worst slack went from -103.6 to -103.2 ps and the
total from -40.09 to -31.75 ns, with hold unchanged at +0.6 ps. The worst
path then starts at another entry bit of the same compare (bank 2's entry
register, bit 131), whose QN drives 21.6 fF with a slew of 215 ps; the
move is no mend for the miss and is not in the flow.

7. Top
======

The top was built beside the slice, on the slice's tree-stage views of
this run (``make .../spe/results/5_2_route_drt.odb
SLICE_VIEWS=.../views_cts VIEW_STAGE=4_cts``). Its first floorplan, at the
strap offset of 0.297 um, failed the floorplan check with 2,500 of 54,996
M3 pads off the tracks, all under the pair that pdngen added in the east
column (section 2). That run was stopped, and from commit 7158cb2 the top
went through its floorplan (pad_grid passing), placement and tree stage
again, and through global routing: overflow 331 after the first route,
1,364,594 um of wire, setup repaired from the start to -60.8 ps over 210
endpoints (at slice 0's ``ins_key[51]`` input), hold +6.6 ps, on the
slice's tree-stage views (estimates). The floorplan check on its placed
database passed every item, pad_grid with 0 of 62,432 M3 pads off the
tracks. Detailed routing (at most 10 iterations, 1 h 9 min, paused for
some 15 minutes) ended clean: 47,306 violations after the first pass, 153
after the fourth, 0 after the seventh, with 1,183,309 um of wire and
1,129,993 vias. The top's threshold ECO, fill and finish need the slice's
final views, which were being written when this record was written.

8. Not run
==========

The slice's sign-off had not ended and its final views were being
written when this record was written; the top's threshold ECO and every
stage after it were not run. No layout of this flow has been finished at either level.
