# ----------------------------------------------------------------------------
# route_again.tcl: detailed routing of the repaired database
# ----------------------------------------------------------------------------
# Reads the ECO's database (ECO_DB), destroys the wires of every signal net
# and routes all of them again in detail along the global routes that the
# database holds: the route stage's for the nets that the ECO left alone,
# the ECO's own for the nets that it changed (flow/route_eco.tcl). It writes
# 5_2_route.odb, which the flow's fill-cell step reads, and then reports the
# timing of the new wires.
#
# Only the changed nets' wires were destroyed at first, and the detailed
# router then saw 3.9 million violations after its first iteration and
# stopped with a segmentation fault (run R15); with the other nets' wires
# kept, a later trial stalled at 17,149 violations. Routing every net again
# globally as well lost the repair (run R21: -16.4 ps estimated after the
# repair, -373.7 ps on the new route). Every net is therefore routed again
# in detail, but along the global routes that the repair was timed against.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO wires destroyed $destroyed"

# A net with two pins or more and no global route would get no guide: the
# stage fails rather than leave it open.
set unguided 0
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    puts "ECO net without a global route: [$net getName]"
    incr unguided
  }
}
if { $unguided > 0 } {
  error "ECO: $unguided nets have no global route"
}

# ============================================================================
# Detailed routing, with the flow's own arguments
# ============================================================================
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_again_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$drt_args

# The database is written before extraction: extract_parasitics drops the
# wires' patches, and in run R18 four M2 wires, vias or pins of the database
# were missing from the GDS (signoff's drc and lvs, gds/wires).
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# ============================================================================
# Timing of the new wires
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_again.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_again.spef
}
puts [format "ECO rerouted setup %9.1f ps  tns %12.1f ps  hold %7.1f ps  slew %5d  cap %5d" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
