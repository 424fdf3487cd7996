# ----------------------------------------------------------------------------
# report_stage.tcl: timing, size and Vt figures of a stage's database
# ----------------------------------------------------------------------------
# Reads REPORT_DB with the level's functional constraints as sign-off reads
# them (scan enable held low), estimates placement parasitics and prints the
# figures that the run records use, then the worst paths.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)
if { [info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE) } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if { [info exists ::clock_tree_built] } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ============================================================================
# Size and threshold flavours
# ============================================================================
set block [ord::get_db_block]
set counts {L 0 R 0 SL 0}
set cells 0
set flops 0
set gates 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
    dict incr counts $vt
  }
  if { [string match SDFH* $name] || [string match DFF* $name] } {
    incr flops
  }
  if { [string match ICG* $name] } {
    incr gates
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $size}]
  } elseif { [string match TAPCELL* [$master getName]] } {
    set tap_area [expr {$tap_area + $size}]
  }
}

puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE flops %d" $flops]
puts [format "FIGURE clock_gates %d" $gates]
puts [format "FIGURE cell_area_um2 %.1f" $area]
puts [format "FIGURE utilization_pct %.1f" [expr {100.0 * ($area + $macro_area + $tap_area) / $core_area}]]
puts [format "FIGURE vt_lvt %d" [dict get $counts L]]
puts [format "FIGURE vt_rvt %d" [dict get $counts R]]
puts [format "FIGURE vt_slvt %d" [dict get $counts SL]]
puts [format "FIGURE slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]

# ============================================================================
# Timing
# ============================================================================
# Setup at the slow corner, hold at the fast one.
proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "FIGURE setup_wns_ps %.1f" [picoseconds [sta::worst_slack_scene $slow max]]]
puts [format "FIGURE setup_tns_ps %.1f" [picoseconds [sta::total_negative_slack_scene_cmd $slow max]]]
puts [format "FIGURE setup_violators %d" [sta::endpoint_violation_count max]]
puts [format "FIGURE hold_wns_ps %.1f" [picoseconds [sta::worst_slack_scene $fast min]]]
puts [format "FIGURE hold_tns_ps %.1f" [picoseconds [sta::total_negative_slack_scene_cmd $fast min]]]
puts [format "FIGURE hold_violators %d" [sta::endpoint_violation_count min]]

report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format end
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -digits 1
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1

# ============================================================================
# Unit positions
# ============================================================================
# Mean x of each unit's cells, west to east, to compare with the data flow.
set sums {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend sums $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set positions {}
dict for {unit xs} $sums {
  lappend positions [list $unit [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [llength $xs]]
}
foreach entry [lsort -real -index 1 $positions] {
  puts [format "UNIT %-12s x %7.1f um  %6d cells" {*}$entry]
}
