# ----------------------------------------------------------------------------
# clock.tcl: top constraints and repair once the tree stands
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, which exists only now, so
# the constraints are read again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
