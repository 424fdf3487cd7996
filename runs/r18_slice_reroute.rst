.. ----------------------------------------------------------------------------
.. r18_slice_reroute.rst: record of the slice's reroute after its routed ECO
.. ----------------------------------------------------------------------------

=====================================================
R18: the slice routed again after its ECO, sign-off
=====================================================

1. What was run
===============

``make slice-route NUM_CORES=8``, which ran the reroute stage of run R15
(``flow/route_again.tcl``) to its end on R15's repaired database, then fill;
``make slice-finish`` (extraction, final report, GDS); then ``signoff run
signoff/spe_slice.toml -j 8 --record``, whole.

The clock tree stage's stamp had changed since run R13 with the scan
reorder's fix (run R16, section 4), which would have restarted the slice
from its clock tree. The fix changes only a chain whose end reaches its
scan output through a buffer; both of the slice's scan outputs hang on the
last flop's own net in its placed database (checked on ``3_place.odb``), so
the fixed script takes the same branch as the old one. The stamp was
written again from the current files and the tree database kept.

2. Reroute
==========

Global routing repeated run R15's figures exactly (total overflow 2,185,
808,148 um). Detailed routing at 8 threads repeated R15's counts at 6
threads through iteration 4 and went on:

=========  ======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====
Iteration  0       1       2       3       4       5      6      7      8      9      10
=========  ======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====
R18        66,651  33,915  33,293  14,615  10,573  8,535  7,508  6,694  6,324  5,559  4,202
R13        63,701  31,477  31,388  12,920  8,896   \-     \-     \-     \-     \-     2,849
=========  ======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====

Detailed routing took 1 h 40 min at 8 threads. The reroute's own
extraction (OpenRCX, the platform's rules, which equalled the sign-off
command's figures in run R15) gave setup -456.1 ps, hold -23.8 ps and 686
pins over the slew limit: the repair's -4.1 ps of setup on estimates (run
R15) did not survive routing every net again.

The reroute wrote its database after that extraction, and
``extract_parasitics`` drops the wires' patches. The sign-off run below
found four M2 wires of the database missing from the GDS and counts far
more min-area, corner-spacing and V1-enclosure markers than in run R13.
``flow/route_again.tcl`` now writes the database before it extracts; this
run's routing, DRC and LVS figures carry the defect, its timing figures do
not (sign-off extracts the GDS's database itself).

3. Sign-off run
===============

``signoff run signoff/spe_slice.toml -j 8 --record``, whole, both modes,
every corner: SIGNOFF OPEN (every failing item is on the pending list), 17
minutes.

==============  ============================================================
Check           Result
==============  ============================================================
slack           setup -456.1 ps at SS (1,698 of 20,844 endpoints), -218.3
                ps at TT, -76.1 ps at FF; hold -23.8 ps at FF (4
                endpoints), met at SS and TT (R13: -476.0 and -29.1). The
                worst path runs from the write queue's head position
                through placement buffers on long wires to the key
                memory's write data pins
electrical      682 pins over the slew limit at SS (worst 0.881 ns), 499 at
                TT, 475 at FF (R13: 875 at SS)
clocks          clock slew 82.0 ps against 60 ps at 19 of 10,032 clock pins
                at TT
routing         31 of 35 rule items fail, among them Min_Area M2 13,392,
                Corner_Spacing M3 12,864 and 1,062 shorts (patches dropped,
                section 2)
drc             15 rules in the 58 of 288 windows drawn, V1.M2.EN.2 17,291,
                M3.S.6 3,963, M2.S.6 1,018, and 4 database wires missing
                from the GDS
lvs             222 shorts and the 4 missing wires
ir              1.564% VDD and 1.583% VSS against 0.5%
lock, placement, pass
grid, size,
structure,
design,
crossings,
macros,
parasitics,
corners,
coverage,
equiv, bench,
exceptions,
constrained,
sdc, gatesim,
rtl, power,
mutants
==============  ============================================================

4. Own checks
=============

Scan shift simulation of the routed slice (``make scan-sim
LEVEL=spe_slice``): both chains of 5,016 flops trace and shift, and the
broken case (two scan inputs swapped) fails as it must; 254 s in Icarus.
The SLVT share and the flat checks across the hierarchy are in run R19's
record, which reads this slice's final netlist and parasitics.

``runs/spe_slice.png`` is this run's final database (``make picture`` with
``PICTURE_DB`` set to ``6_final.odb``).

5. What it showed
=================

Repair on the routed database cannot close the slice while every net is
routed again afterwards: the repair's own buffers land in the band below
the memories, the global overflow rises from 1,247 to 2,185, and the
detours that set the timing come back. The slice needs room in that band
before routing (a larger outline toward the specification's 53%, or a
lower placement density there), and then an ECO that routes only what it
changes, once routing leaves few violations to disturb.

6. Next
=======

- Give the band below the memories room, from the floorplan, and rebuild
  the slice; then write its views again and rebuild the top on them.
- Route an ECO's changed nets alone on a slice that routes cleanly.
