# ----------------------------------------------------------------------------
# pins.tcl: top pins on the west and east edges around the spine
# ----------------------------------------------------------------------------
# Inputs enter on the west edge, where intake and configuration stand, and
# the descriptor output and the events leave on the east edge, next to the
# output buffer and the event merge. Pins spread over the middle half of
# each edge on M6, which crosses the slices; the clock enters at the spine's
# centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set low  [expr {([$die yMin] + 0.25 * [$die dy]) / double($dbu)}]
set high [expr {([$die yMin] + 0.75 * [$die dy]) / double($dbu)}]
set middle [expr {([$die yMin] + 0.5 * [$die dy]) / double($dbu)}]

set west [get_ports {din_* tb_clk tb_rst_n rst_n scan_en scan_in[*]}]
set east [get_ports {dout_* evt_* scan_out[*]}]
if { [llength $west] + [llength $east] + 1 != [llength [get_ports *]] } {
  utl::error FLW 961 "West and east pin lists miss some of the [llength [get_ports *]] ports."
}

set_io_pin_constraint -region [format "left:%.3f-%.3f" $low $high] -pin_names $west
set_io_pin_constraint -region [format "right:%.3f-%.3f" $low $high] -pin_names $east
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]] \
  -pin_names [get_ports clk]
