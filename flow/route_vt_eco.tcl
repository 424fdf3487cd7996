# ----------------------------------------------------------------------------
# route_vt_eco.tcl: threshold-voltage ECO on the routed database, analysis
# ----------------------------------------------------------------------------
# Reads the detailed router's database (ECO_DB, in the results folder) and
# writes the list of threshold swaps, 5_2_route_vt.swaps (instance and new
# cell, a Tcl list), which flow/route_vt_apply.tcl then applies to the
# router's database. The ECO changes no placement and no net: it only moves
# cells to another threshold voltage of the same cell, whose footprint and
# pin shapes are the same, so that every routed wire stays valid and nothing
# is routed again.
#   1. parasitics of the routed wires (OpenRCX, the platform's rules), read
#      for every corner;
#   2. setup: the resizer's repair with the threshold swap to a faster
#      threshold as its only move, through every failing endpoint;
#   3. hold: on each failing hold path, cells go to a slower threshold
#      (flow/vt_hold.tcl);
#   4. a check that no cell moved, changed size or pin shapes, and that no
#      net changed its pins: otherwise the stage fails.
#
# This session's own database is not written: after it, the wires of every
# net differed from the router's (run R29, whose first form of the stage
# wrote it: each net's wire encoding about half as long, and the final
# extraction read -2.5 ps where this session read -69.5 ps). The swaps alone
# go on to a session that reads the router's database afresh.
#
# The ECO of flow/route_eco.tcl sizes and buffers as well, so that its
# changed nets have to be routed again; the reroute gave back the repair
# (run R21) or did not converge (run R24).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc vt_report { label } {
  puts [format "VT-ECO %-8s setup %9.1f ps  tns %12.1f ps  hold %7.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# ============================================================================
# 1. Parasitics of the routed wires
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_vt_in.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
vt_report "routed"

# ============================================================================
# Snapshot: masters, places, pin shapes and each net's pins
# ============================================================================
proc vt_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}

proc vt_pin_shapes { master } {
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

set before_master [dict create]
set before_place  [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_place  [$inst getName] [$inst getLocation]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  dict set before_pins [$net getName] [vt_net_pins $net]
}

# The resizer's cell swap notifies the global router, which crashes this
# OpenROAD (GlobalRouter::addDirtyNet) unless its incremental mode has
# started. The incremental mode is never ended: no net changes, and no
# global route is written.
global_route -start_incremental

# ============================================================================
# 2. Setup: faster thresholds only
# ============================================================================
# The repair goes through the worst VT_ECO_TNS_PERCENT of the failing
# endpoints (100 if unset): about 30 minutes at 6 threads for all of them on
# run R27's slice, whose worst slack stood still after some 100 iterations
# while the total kept falling. On run R45's slice (1,635 failing endpoints)
# the worst slack stood still from iteration 90 on, while the iterations
# slowed from about 17 to 4 a minute, so that the whole pass would have
# taken some six hours. A bound of 300 by -max_iterations did not stop it:
# the pass stood at iteration 392 when it was ended.
set vt_tns_percent 100
if { [info exists ::env(VT_ECO_TNS_PERCENT)] } {
  set vt_tns_percent $::env(VT_ECO_TNS_PERCENT)
}
puts "VT-ECO setup pass over the worst $vt_tns_percent% of the failing endpoints"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap \
  -repair_tns $vt_tns_percent -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
# The repair's threshold swap may also pick a cell of another size: on run
# R45's slice it took three HB4xp67_ASAP7_75t_R hold buffers to
# BUFx4_ASAP7_75t_SL. Such a swap is taken back here, before the hold pass,
# since the routed wires would not fit the new cell.
set vt_undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [dict get $before_master $name]
  if { $old eq [[$inst getMaster] getName] } {
    continue
  }
  set old_master [[ord::get_db] findMaster $old]
  if { [vt_pin_shapes $old_master] ne [vt_pin_shapes [$inst getMaster]] } {
    puts "VT-ECO setup swap of $name to [[$inst getMaster] getName] taken back to $old: another size or pin shapes"
    $inst swapMaster $old_master
    incr vt_undone
  }
}
puts "VT-ECO setup swaps taken back: $vt_undone"
vt_report "setup"

# ============================================================================
# 3. Hold: slower thresholds on the failing hold paths
# ============================================================================
source [file join [file dirname [info script]] vt_hold.tcl]


# ============================================================================
# 4. Nothing but thresholds changed
# ============================================================================
set swapped 0
set wrong 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_master $name] } {
    puts "VT-ECO new cell $name"
    incr wrong
    continue
  }
  if { [dict get $before_place $name] ne [$inst getLocation] } {
    puts "VT-ECO moved cell $name"
    incr wrong
  }
  set old [dict get $before_master $name]
  if { $old ne [[$inst getMaster] getName] } {
    incr swapped
    if { [vt_pin_shapes [[ord::get_db] findMaster $old]] ne [vt_pin_shapes [$inst getMaster]] } {
      puts "VT-ECO $name: $old and [[$inst getMaster] getName] differ in size or pin shapes"
      incr wrong
    }
  }
}
if { [llength [$block getInsts]] != [dict size $before_master] } {
  puts "VT-ECO cell count [llength [$block getInsts]] against [dict size $before_master] before"
  incr wrong
}
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  set name [$net getName]
  if { ![dict exists $before_pins $name] || [dict get $before_pins $name] ne [vt_net_pins $net] } {
    puts "VT-ECO net $name changed its pins"
    incr wrong
  }
}
set signal_nets 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } { incr signal_nets }
}
if { $signal_nets != [dict size $before_pins] } {
  puts "VT-ECO signal net count $signal_nets against [dict size $before_pins] before"
  incr wrong
}
if { $wrong > 0 } {
  error "VT-ECO: $wrong changes beyond a threshold swap; the routed wires would not hold"
}
puts "VT-ECO cells swapped $swapped, nothing else changed"

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict get $before_master $name] ne $master } {
    lappend swaps $name $master
  }
}
set out [open $::env(RESULTS_DIR)/5_2_route_vt.swaps w]
puts $out $swaps
close $out
puts "VT-ECO swap list written: [expr {[llength $swaps] / 2}] cells"
