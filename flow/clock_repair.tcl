# ----------------------------------------------------------------------------
# clock_repair.tcl: timing repair once the tree stands
# ----------------------------------------------------------------------------
# SKIP_SETUP_REPAIR and SKIP_HOLD_REPAIR leave a repair to the timing ECO on
# the routed database.
proc skipped {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" && $::env($name)}]
}

# ============================================================================
# Functional repair
# ============================================================================
# Port budgets count from the tree's mean arrival, which exists only now, so
# the constraints are read again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { ![skipped SKIP_SETUP_REPAIR] } {
  repair_timing_helper -setup
}
if { ![skipped SKIP_HOLD_REPAIR] } {
  repair_timing_helper -hold
}

# ============================================================================
# Shift repair
# ============================================================================
# Scan enable is held low in the functional constraints, so the shift paths
# from each flop to the next one's scan input get their hold repair here,
# under the shift constraints, before the functional ones return.
if { ![skipped SKIP_HOLD_REPAIR] } {
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing_helper -hold
}

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
