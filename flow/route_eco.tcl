# ----------------------------------------------------------------------------
# route_eco.tcl: electrical and timing repair on the routed database
# ----------------------------------------------------------------------------
# Runs on the detailed router's database (ECO_DB, in the results folder) and
# writes 5_2_route_eco.odb, which flow/route_again.tcl then routes in detail:
#   1. parasitics of the routed wires (OpenRCX, the platform's rules), read
#      for every corner;
#   2. a port buffer on each scan output that a flop drives straight;
#   3. slew, capacitance and fanout repair, setup repair through the worst
#      ECO_TNS_PERCENT of the failing endpoints, and hold repair with the
#      flow's hold margin, nets that the repair changes being estimated from
#      placement;
#   4. legalisation of the new and resized cells only (the others are locked
#      meanwhile);
#   5. global routes for the changed nets only: every other net keeps the
#      global route of the route stage, so that the detailed route that
#      follows lays the unchanged nets along the same paths.
# The wires stay in the database that this writes; they are not valid for
# the changed nets, and flow/route_again.tcl destroys them all.
#
# Before, every net was routed again globally from the repaired placement,
# and the new paths undid the repair: setup -340.2 ps routed, -16.4 ps after
# the repair (estimated), -373.7 ps on the new route (run R21; R18 alike).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The fanout count is left out: it crashed this OpenROAD (CheckFanouts).
proc eco_report { label } {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set tns   [sta::total_negative_slack_cmd max]
  puts [format "ECO %-12s setup %9.1f ps  tns %12.1f ps  hold %7.1f ps  slew %5d  cap %5d" \
    $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ============================================================================
# 1. Parasitics
# ============================================================================
# Nets that the repair creates or changes get placement estimates; every
# other net keeps its extracted parasitics.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco_in.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_report "routed"

# ============================================================================
# Snapshot: cells, places and each net's pins
# ============================================================================
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}

set before_master [dict create]
set before_place  [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_place  [$inst getName] [$inst getLocation]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  dict set before_pins [$net getName] [eco_net_pins $net]
}


# ============================================================================
# 2. Port buffers on the scan outputs
# ============================================================================
# The scan chains are stitched after the flow buffers its ports, so each
# scan output is driven by its chain's last flop.
foreach port [get_ports -quiet scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if { $net eq "NULL" } { error "ECO: scan output [get_full_name $port] has no net" }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [[$iterm getInst] getMaster] }
  }
  if { $driver ne "" && [string match "*BUF*" [$driver getName]] } { continue }
  set pin [lindex [$net getBTerms] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts "ECO port buffer on [get_full_name $port]"
  # Without names of its own, insert_buffer crashed this OpenROAD.
  regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _ stem
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name eco_${stem}buf -net_name eco_${stem}net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ============================================================================
# 3. Repair
# ============================================================================
repair_design -verbose
eco_report "design"

set tns_percent [expr {[env_var_exists_and_non_empty ECO_TNS_PERCENT] ? $::env(ECO_TNS_PERCENT) : 10}]
# A share of 0 leaves setup as it is (a hold and electrical ECO only).
if { $tns_percent > 0 } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $tns_percent -verbose
  eco_report "setup"
} else {
  puts "ECO setup repair left out (ECO_TNS_PERCENT = 0)"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "hold"

# ============================================================================
# 4. Legalisation, with the changed nets' global routes followed
# ============================================================================
# The global router follows changes only once its incremental mode has
# started, and the repair above runs before it (its timing works on
# placement estimates). Each net that the repair changed is marked for the
# router by taking one of its pins off before the start and putting it back
# after; the legalisation's moves are followed directly.
proc eco_pin_shapes { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# Nets with a pin on a new, moved or differently shaped cell, and nets whose
# pins differ from the snapshot.
proc eco_changed_nets { block } {
  global before_master before_place before_pins
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if { [dict exists $before_place $name] && [dict get $before_place $name] eq [$inst getLocation] } {
      set old_master [[ord::get_db] findMaster [dict get $before_master $name]]
      if { $old_master eq $master || [eco_pin_shapes $old_master] eq [eco_pin_shapes $master] } { continue }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } { dict set changed [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set name [$net getName]
    if { ![dict exists $before_pins $name] || [dict get $before_pins $name] ne [eco_net_pins $net] } {
      dict set changed $name $net
    }
  }
  return $changed
}

if { [env_var_exists_and_non_empty GRT_ADJUSTMENTS] } {
  foreach { layer adjustment } $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set detached {}
dict for { name net } [eco_changed_nets $block] {
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    $iterm disconnect
    lappend detached $iterm $net
  }
}
global_route -start_incremental
foreach { iterm net } $detached {
  $iterm connect $net
}
unset detached

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" } { continue }
  if { [dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed [eco_changed_nets $block]
puts "ECO nets changed [dict size $changed] of [llength [$block getNets]]"

# ============================================================================
# 5. Global routes of the changed nets
# ============================================================================
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# A changed net with two pins or more and no global route would be left to
# the detailed router without a guide: the stage fails.
set unguided 0
dict for { name net } $changed {
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    puts "ECO changed net without a global route: $name"
    incr unguided
  }
}
if { $unguided > 0 } {
  error "ECO: $unguided changed nets have no global route"
}
puts "ECO changed nets without a global route: 0"

orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
