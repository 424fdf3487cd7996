# ----------------------------------------------------------------------------
# clock_repair.tcl: timing repair once the tree stands
# ----------------------------------------------------------------------------
# SKIP_SETUP_REPAIR and SKIP_HOLD_REPAIR leave a repair to the timing ECO on
# the routed database.
proc skipped {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" && $::env($name)}]
}

# ============================================================================
# Scan order
# ============================================================================
source $::env(FLOW_DIR)/scan_reorder.tcl

# ============================================================================
# Functional repair
# ============================================================================
# Port budgets count from the tree's mean arrival, which exists only now, so
# the constraints are read again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The top's trunk taps are balanced by flow/spe/clock_taps.tcl instead.
if { ![skipped SKIP_CLOCK_BALANCE] } {
  source $::env(FLOW_DIR)/clock_balance.tcl
}

# The balance moved the mean arrival that the port budgets count from.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source $::env(FLOW_DIR)/scan_sizes.tcl
if { ![skipped SKIP_SETUP_REPAIR] } {
  repair_timing_helper -setup
}
# The platform's list bars every *xp* cell, the hold buffers HBnxp67 among
# them. Hold repair may use them: one holds as much delay as several small
# buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if { ![skipped SKIP_HOLD_REPAIR] } {
  repair_timing_helper -hold
}

# ============================================================================
# Shift repair
# ============================================================================
# Scan enable is held low in the functional constraints, so the shift paths
# from each flop to the next one's scan input get their hold repair here,
# under the shift constraints, before the functional ones return. The shift
# constraints hold the scan flops' SE pins and leave the port free, and the
# functional ones hold the port alone. Reading one file over the other keeps
# the first one's case analysis, so each is lifted before the other is read.
if { ![skipped SKIP_HOLD_REPAIR] } {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing_helper -hold
  unset_case_analysis [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SE"]
}

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
