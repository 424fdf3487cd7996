# ----------------------------------------------------------------------------
# pins.tcl: slice clock pin at the middle of the south edge
# ----------------------------------------------------------------------------
# Every pin is on M5 along the spine-facing south edge. The signal pins are
# placed before pin placement, in the order of the logic that they reach
# (pin_spread.tcl). The clock pin stands at the middle of the edge, above
# which the tree's root is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]] \
  -pin_names [get_ports clk]
