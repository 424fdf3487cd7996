# ----------------------------------------------------------------------------
# pins.tcl: slice pins on the spine-facing south edge
# ----------------------------------------------------------------------------
# Every pin is on M5 along the south edge, in data-flow order from west to
# east: requests and inserts, which arrive from the spine centre, then the
# responses and the events, which leave towards the east end. Each group gets
# a share of the edge in proportion to its pins. The clock pin stands at the
# middle of the edge, above which the tree's root is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

set groups [list \
  [get_ports {rst_n scan_en scan_in[*] wake req_*}] \
  [get_ports {ins_*}] \
  [get_ports {rsp_* scan_out[*]}] \
  [get_ports {sev_*}]]

set total 0
foreach ports $groups {
  incr total [llength $ports]
}
if { $total + 1 != [llength [get_ports *]] } {
  utl::error FLW 921 "Pin groups cover $total of [expr {[llength [get_ports *]] - 1}] signal ports."
}

# ============================================================================
# Signal groups
# ============================================================================
# Two microns at each corner stay free of pins.
set margin 2.0
set span [expr {$die_right - $die_left - 2 * $margin}]
set start [expr {$die_left + $margin}]
foreach ports $groups {
  set end [expr {$start + $span * [llength $ports] / double($total)}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $start $end] -pin_names $ports
  set start $end
}

# ============================================================================
# Clock
# ============================================================================
set middle [expr {($die_left + $die_right) / 2.0}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]] \
  -pin_names [get_ports clk]
