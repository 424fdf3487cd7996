# ----------------------------------------------------------------------------
# floorplan.tcl: top netlist changes once the outline stands
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_swap.tcl

# The swap rebuilds each flop as a new instance, and a timing exception that
# ended at the old flop's D pin loses its endpoint with it. The constraints
# written after this stage then held the top's exceptions with no -to:
# set_max_delay 1000 and set_false_path -hold from all of tb_clk, rst_n and
# tb_rst_n. Every later stage of run R30 timed chain 0's scan input at that
# bound (-210.8 ps at global routing, where the repair spent its iterations)
# and never checked hold on a tb_clk path, so sign-off read -157.9 ps of
# hold there. The exceptions are removed and the level's constraints read
# again on the new instances; scripts/sdc_exceptions.tcl checks the written
# constraints after this stage.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -from [all_inputs]
read_sdc $::env(FLOW_SDC)
