# ----------------------------------------------------------------------------
# floorplan.tcl: slice netlist changes once the outline stands
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_swap.tcl
