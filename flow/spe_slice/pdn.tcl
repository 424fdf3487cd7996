# ----------------------------------------------------------------------------
# pdn.tcl: slice power grid, M1 rails and M5 straps
# ----------------------------------------------------------------------------
# The M5 straps run the whole height of the slice, over the SRAMs too, where
# they meet the SRAMs' M4 supply bars. They reach the outline and form the
# slice's supply pins, which the top's M6 straps join.

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M5}

# ============================================================================
# SRAM grid
# ============================================================================
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
