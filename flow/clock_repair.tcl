# ----------------------------------------------------------------------------
# clock_repair.tcl: timing repair once the tree stands
# ----------------------------------------------------------------------------
# ============================================================================
# Functional repair
# ============================================================================
# Port budgets count from the tree's mean arrival, which exists only now, so
# the constraints are read again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { [info exists ::env(SKIP_SETUP_REPAIR)] && $::env(SKIP_SETUP_REPAIR) } {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}

# ============================================================================
# Shift repair
# ============================================================================
# Scan enable is held low in the functional constraints, so the shift paths
# from each flop to the next one's scan input get their hold repair here,
# under the shift constraints, before the functional ones return.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -hold

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
