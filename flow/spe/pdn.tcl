# ----------------------------------------------------------------------------
# pdn.tcl: top power grid, from M1 rails to the M8 and M9 mesh
# ----------------------------------------------------------------------------
# The spine's rows get M1 rails and M5 straps, as in the slices. M6 and M7
# straps run over the whole die, the slices included, and carry the current
# from the M8 and M9 mesh, which takes it from bumps at a 50 um pitch for
# each rail. Each slice joins the grid where its M5 supply pins meet the M6
# straps.

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Die grid
# ============================================================================
# Via arrays between M6 and M7 and between M8 and M9 keep the deck's cut
# spacing only with these cut pitches.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps' via stacks down to the M1 rails leave a 90 nm wide pad on
# M3, centred under each strap. With the core at 1.080 um and the M3 tracks
# at 9 nm plus 36 nm steps, a VDD to VSS spacing of 0.096 um (a centre
# distance of 0.216 um, six tracks) and an offset of a whole number of
# tracks from 9 nm (here 2.097 um) centre every pad on an M3 track, so that
# the tracks beside the pads stand the kit's 18 nm off. The offset also puts
# a regular pair in each of the 2.4 um columns between the outer slices'
# halos and the core's west and east edges: with none there, the grid
# generator adds a pair of its own to feed the column's rows, off the
# tracks (at an offset of 0.297 um, 2,500 of 54,996 pads, the east column's).
# The floorplan check fails on a pad off the tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 -offset 2.097
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 3.0
# Each rail's bumps stand 50 um apart, VDD's at 25 um plus 50 um steps and
# VSS's at 50 um plus 50 um steps. With M9 at a 12.5 um pitch the VSS pads
# had one strap under them and VDD's two, and VSS dropped 2.86% (run R19).
# At a 10 um pitch, VSS's straps centred at 5 um plus 10 um steps and VDD's
# at 10 um steps (the core starts at 1.08 um), every pad of either rail has
# two of its straps 5 um either side of its centre.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 3.92
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Slices
# ============================================================================
define_pdn_grid -name slices -voltage_domains CORE -macro -cells spe_slice \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M5 M6}
