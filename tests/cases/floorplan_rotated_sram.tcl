# ----------------------------------------------------------------------------
# floorplan_rotated_sram.tcl: one SRAM turned by 90 degrees
# ----------------------------------------------------------------------------
# Sourced by check_floorplan.tcl through CHECK_EDIT, on a placed slice. The
# check must fail on the macro orientation. A fixed macro refuses a new
# orientation, so its status is released first.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
