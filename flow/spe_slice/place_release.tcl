# ----------------------------------------------------------------------------
# place_release.tcl: slice hook after global placement
# ----------------------------------------------------------------------------
# Chains are stitched by location, then the bank cells that pockets.tcl held
# beside their memories are released to the legalizer and the repair.
source $::env(FLOW_DIR)/scan_stitch.tcl

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
       && [regexp {^banks\\?\[[0-9]+\\?\]\.bank\.} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 937 "Released $released bank cells after global placement."
