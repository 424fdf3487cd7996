# ----------------------------------------------------------------------------
# flat_timing_late_clock.tcl: one clock pin delayed on a crossing path
# ----------------------------------------------------------------------------
# Sourced by flat_timing.tcl through FLAT_EDIT. On the worst path from the
# top into a slice, the launching register's clock comes one period late
# for setup, and the capturing register's clock half a period late for
# hold, so the check must fail at either corner on a path between levels.
set into [get_pins -of_objects $flat_slices -filter "direction == input"]
set path [lindex [find_timing_paths -path_delay $type -through $into -group_path_count 1] 0]
set pin [get_property $path [expr {$check eq "setup" ? "startpoint" : "endpoint"}]]
set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
set driver ""
foreach candidate [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
  if { ![get_property $candidate is_hierarchical] } {
    set driver $candidate
  }
}
if { $driver eq "" } {
  error "no driver of [get_full_name $clock_pin] at its own level"
}
set period [get_property [get_clocks clk] period]
set delay [expr {$check eq "setup" ? $period : 0.5 * $period}]
set_assigned_delay -net -from $driver -to $clock_pin $delay
puts [format "flat_timing_late_clock: %s -> %s at %.1f ps" [get_full_name $driver] [get_full_name $clock_pin] $delay]
