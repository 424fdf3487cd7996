# ----------------------------------------------------------------------------
# setup.tcl: top wire parasitics for every stage
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The top's tree runs on M4 to M7, well below the platform's clock wire
# average of 51 ohm/um.
set_wire_rc -clock -layer M6
