# ----------------------------------------------------------------------------
# clock.tcl: top clock tree finish and timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/spe/clock_taps.tcl

# ============================================================================
# Signal wires for the tree stage's repair
# ============================================================================
# Run R33's repair here ended at -7.6 ps of setup on placement estimates, and
# the same paths read -148.8 ps at global routing and -91.7 ps on the routed
# wires before the threshold ECO: the steering unit's request rows and the
# insert keys into the slices, about 100 um a net along the spine. Its
# extracted signal nets of 100 um or more (4,240) held 0.196 fF and 27.2 ohm
# per routed um, and were routed 10% longer than their pins' bounding box;
# the estimate takes 0.173 fF and 32.3 ohm per um of it. The repair here
# estimates signal wires at those routed figures per um of the estimate,
# 0.216 fF and 29.9 ohm, so that it repairs the long paths while it still
# may move and size their cells. The clock wires keep the layer of
# flow/spe/setup.tcl, and the later stages their own estimates.
set_wire_rc -signal -resistance 2.99E-02 -capacitance 2.16E-01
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
