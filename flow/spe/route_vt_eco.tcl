# ----------------------------------------------------------------------------
# route_vt_eco.tcl (top): the threshold ECO of flow/route_vt_eco.tcl with the
# top's hold buffers kept
# ----------------------------------------------------------------------------
# In run R33 the resizer's threshold swap took three of the top's hold buffers
# (HB4xp67_ASAP7_75t_R, from hold repair at the tree stage and at global
# routing) for a threshold variant of BUFx4_ASAP7_75t_SL, a cell of another
# size, and the shared script's last check stopped the stage, as it must.
# Here every hold buffer is marked dont-touch for the session as soon as the
# shared script has loaded the routed database: the hook is that script's
# first call of set_dont_use, which follows load_design. A session in which
# the hook did not run fails.
set ::vt_hold_buffers_kept -1
rename set_dont_use vt_shared_set_dont_use
proc set_dont_use { args } {
  vt_shared_set_dont_use {*}$args
  set held [get_cells -quiet -filter "ref_name =~ HB*"]
  if { [llength $held] } {
    set_dont_touch $held
  }
  set ::vt_hold_buffers_kept [llength $held]
  puts "VT-ECO hold buffers kept: [llength $held]"
  rename set_dont_use {}
  rename vt_shared_set_dont_use set_dont_use
}
source [file join [file dirname [info script]] .. route_vt_eco.tcl]
if { $::vt_hold_buffers_kept < 0 } {
  error "VT-ECO: the shared script never called set_dont_use, so the hold buffers were not kept"
}
