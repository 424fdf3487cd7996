# ----------------------------------------------------------------------------
# setup.tcl: slice wire parasitics for every stage
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire average (51 ohm/um) is three times that of M4 and
# M5, where the slice's tree runs, and would inflate insertion delay.
set_wire_rc -clock -layer M5
