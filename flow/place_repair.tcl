# ----------------------------------------------------------------------------
# place_repair.tcl: setup repair before legalization
# ----------------------------------------------------------------------------
# The stock flow repairs setup only once the tree stands. Repairing here
# keeps the placed figures close to those after the tree, and leaves the
# legalizer to absorb the new cells.
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
source $::env(FLOW_DIR)/scan_sizes.tcl
estimate_parasitics -placement
repair_timing_helper -setup
