# ----------------------------------------------------------------------------
# clock.tcl: top clock tree finish and timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/spe/clock_taps.tcl
source $::env(FLOW_DIR)/clock_repair.tcl

# ============================================================================
# Slew with room for the routed wires
# ============================================================================
# The routed top of run R17 had 709 pins over the slew limit at SS that met
# it on placement estimates: long nets in the spine on small drivers (the
# worst five 149 to 170 um long, on BUFx2 to INVx4, at 0.53 to 0.72 ns
# against 0.32 ns), routed on the lower, more resistive layers; 502 of them
# were within a quarter of the limit. The top repairs slew and capacitance
# again here with margins and a bound on wire length, ahead of routing. The
# bound is 160 um: at 120 um the repair warned that a bound under 163 um adds
# wire delay (RSZ-0065) and buffered 1,341 long wires.
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 160 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
