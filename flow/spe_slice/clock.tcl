# ----------------------------------------------------------------------------
# clock.tcl: slice clock tree finish and timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/clock_repair.tcl
