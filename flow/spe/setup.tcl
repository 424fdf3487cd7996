# ----------------------------------------------------------------------------
# setup.tcl: top wire parasitics for every stage
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The top's clock trunks route on M4 and M5 (55% and 41% of their length in
# run R19, 20 ohm/um), so the estimate takes M4. Estimated on M6 (12 ohm/um),
# R19's tree came out 115 ps later once routed and the slices' pins 53 ps
# later. On M4 the estimate of the same tree falls 64 and 13 ps short.
set_wire_rc -clock -layer M4
