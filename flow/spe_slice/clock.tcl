# ----------------------------------------------------------------------------
# clock.tcl: slice clock tree finish and timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/spe_slice/clock_root.tcl
source $::env(FLOW_DIR)/clock_repair.tcl
