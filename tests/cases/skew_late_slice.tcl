# ----------------------------------------------------------------------------
# skew_late_slice.tcl: one slice's root clock gate made slow
# ----------------------------------------------------------------------------
# Sourced by clock_skew.tcl through FLAT_EDIT. The root gate of slice 3
# gets 150 ps more delay than the timer found, so every sink behind it
# arrives late and the skew check must fail.
set gate ""
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if { [get_full_name $cell] eq "slices\[3\].u_slice/root_gate.gate" } {
    set gate $cell
  }
}
if { $gate eq "" } {
  error "no root gate in slice 3"
}
set from [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
set to [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
set delay [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise] + 150.0}]
set_assigned_delay -cell -from $from -to $to $delay
puts [format "skew_late_slice: %s at %.1f ps" [get_full_name $gate] $delay]
