.. ----------------------------------------------------------------------------
.. r47_top_route_restored.rst: record of the top routed with restored delays
.. ----------------------------------------------------------------------------

=====================================================================
R47: the top routed again with its inputs' minimum delays set back
=====================================================================

1. What was run
===============

The top of run R46 from global routing on, at commit 16df7cf, whose
flow/spe/route_prepare.tcl sets the clk inputs' minimum delays back after
the hold repair at global routing: ``make
build/flow/spe/results/5_2_route_drt.odb`` at 7 threads, with
``VIEW_STAGE=4_cts`` and ``SLICE_VIEWS`` set to the views of run R43's
tree-stage database, as in R46, beside the slice's threshold ECO of run
R45 at 8 threads. The stages up to the tree stage stood, as their inputs
had not changed.

2. Global routing
=================

The stage (1 h 56 min) repeated R46's to the figure: the first route left
a total overflow of 415 (M2 174, M4 198, M6 43) over 1,357,152 um, the
setup repair ended at -38.0 ps over 70 endpoints at the event unit's
capture register, and the hold repair, with the clk inputs' minimum delays
30 ps lower, ended at -22.9 ps at the event unit's data register behind
evt_ready. The stage's constraints now hold every clk input's minimum
delay at 0 again:

.. code-block:: text

   set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_outbuf.dout_data[210]$_DFFE_PP_/CLK}] [get_ports {evt_ready}]

(R46: ``-30.0000``). The database differs from R46's, so detailed
routing ran again.

3. Detailed routing
===================

Detailed routing at 7 threads took 1 h 59 min beside the slice's threshold
ECO sessions of run R45 and ended with no violation, as R46's had.

4. Threshold ECO, fill and views
================================

The top's last stages ran at commit 3197620, which changes only the
threshold ECO's setup pass bound (the slice's) and takes back a setup swap
to a cell of another size before the hold pass. The ECO, fill, finish and
``make top-abstract`` timed the slices by R45's final views. The ECO
session read the routed top on the platform's extraction rules:

.. code-block:: text

   VT-ECO routed   setup    -121.0 ps  tns      -4285 ps (256 endpoints)

The worst path runs from a slice's ``sev_valid`` into the event unit's
capture register (``u_events.capture_q[116]``), as in R42 (-81.5 ps
routed there, on R40's final views). The setup pass resized 89 cells and
left -121.3 ps over 33 endpoints (-933.5 ps in all). The hold pass began
at -13.5 ps with 43 failing endpoints and ended with 39, keeping 6 swaps
and undoing 8; 95 cells changed threshold in all. After its hold pass the
session read setup at -1,604.8 ps, the known reading of that session that
sign-off of the applied database has not borne out (README, open list).
The final report gave:

.. code-block:: text

   wns -121.30  tns -933.54

and the views step ended without error. The finished database is shown
below.

.. image:: r47_spe.png
   :alt: R47's finished top, eight slices in two rows and the top's logic along the spine

5. What was not run
===================

The top's sign-off run started at commit 3197620 at 8 jobs and had passed
size (open, its pending row), design, grid, structure, placement,
crossings, macros, bench, coverage and equivalence when the machine's
session ended, so its timing, routing, DRC, LVS, IR and electrical checks
have no figure. The scan shift run of the finished top ended with the
session as well; its last logged lines read
``SCAN_SHIFT ERROR spe: chain 1 from scan_in[1] ends at port scan_out[0]``
and ``TRACE FAIL 2 errors``, and whether they came from the deliberately
broken copy was not established. Of the physical checks only the SLVT
check's bad input ran to its verdict (it failed as it must); the slice's
share printed 9,399 SLVT of 47,999 logic cells (19.6%), and the top's, the
channel, skew and flat timing checks did not end. The build was lost with
the machine, so R47 is not a finished layout; the top's last signed-off
layout is R42's.

On R45's views the ECO session's routed reading at the capture register
is 39.5 ps worse than R42's on R40's views (-121.0 against -81.5 ps), so
the slices' event output limits the top. The hold at ``evt_ready`` was not
measured by sign-off.
