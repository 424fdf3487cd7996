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
# The M5 straps' via stacks down to the M1 rails leave a 90 nm wide pad on
# M3, centred under each strap. With the core at 1.080 um and the M3 tracks
# at 9 nm plus 36 nm steps, an offset of 0.297 um and a VDD to VSS spacing
# of 0.096 um (a centre distance of 0.216 um, six tracks) centre every pad
# on an M3 track, so that the tracks beside the pads stand the kit's 18 nm
# off. The floorplan check fails on a pad off the tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 -offset 0.297 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M5}

# ============================================================================
# SRAM grid
# ============================================================================
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
