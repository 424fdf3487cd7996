# ----------------------------------------------------------------------------
# check_channels.tcl: channels between slices and the spine
# ----------------------------------------------------------------------------
# Run as: CHECK_DB=top.odb [CHECK_EDIT=y.tcl] openroad -exit check_channels.tcl
# Gaps are measured between the slices' outlines, halos not subtracted.
set limit_um 12.0

read_db $::env(CHECK_DB)
if { [info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne "" } {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc report_item {name verdict detail} {
  puts [format "CHANNELS %-14s %-5s %s" $name $verdict $detail]
  if { $verdict eq "FAIL" } {
    incr ::failures
  }
}

# ============================================================================
# Slice rows
# ============================================================================
# A slice belongs to the north row when its centre lies above the die's
# centre line. Each row is sorted west to east.
set north {}
set south {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "spe_slice" } {
    continue
  }
  if { ![$inst isPlaced] } {
    report_item placement FAIL "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [string map {\\ ""} [$inst getName]] $box]
  if { ([$box yMin] + [$box yMax]) / 2 > $middle } {
    lappend north $entry
  } else {
    lappend south $entry
  }
}
set north [lsort -integer -index 0 $north]
set south [lsort -integer -index 0 $south]
puts [format "CHANNELS %-14s %s" database $::env(CHECK_DB)]
report_item slices [expr {[llength $north] && [llength $south] ? "PASS" : "FAIL"}] \
  "[llength $north] north, [llength $south] south"

# ============================================================================
# Gaps between neighbours
# ============================================================================
# A channel also counts the placed logic cells whose centre lies in it, as
# a note on how much of it the top's logic took. Taps and fill are left out.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst isPlaced] && ![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
    lappend cells [$inst getBBox]
  }
}

proc cells_inside {left bottom right top} {
  set count 0
  foreach box $::cells {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
      incr count
    }
  }
  return $count
}

set widest 0.0
foreach {row slices} [list north $north south $south] {
  for { set i 1 } { $i < [llength $slices] } { incr i } {
    lassign [lindex $slices [expr {$i - 1}]] -> west_name west
    lassign [lindex $slices $i] -> east_name east
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    set bottom [expr {max([$west yMin], [$east yMin])}]
    set top [expr {min([$west yMax], [$east yMax])}]
    set inside [cells_inside [$west xMax] $bottom [$east xMin] $top]
    set widest [expr {max($widest, $gap)}]
    report_item "gap_$row" [expr {$gap > 0.0 && $gap <= $limit_um ? "PASS" : "FAIL"}] \
      [format "%7.3f um  %s | %s, %d cells inside, limit %.0f um" $gap $west_name $east_name $inside $limit_um]
  }
}

# ============================================================================
# Rows against the spine
# ============================================================================
# The spine is the band between the rows. Every slice's pin edge should sit
# on its row's spine line, so the offset from the line nearest the spine is
# reported for each row, together with the spine's height.
if { [llength $north] && [llength $south] } {
  set north_edges {}
  foreach entry $north {
    lappend north_edges [[lindex $entry 2] yMin]
  }
  set south_edges {}
  foreach entry $south {
    lappend south_edges [[lindex $entry 2] yMax]
  }
  set north_line [tcl::mathfunc::min {*}$north_edges]
  set south_line [tcl::mathfunc::max {*}$south_edges]
  set spine [microns [expr {$north_line - $south_line}]]
  set north_offset [microns [expr {[tcl::mathfunc::max {*}$north_edges] - $north_line}]]
  set south_offset [microns [expr {$south_line - [tcl::mathfunc::min {*}$south_edges]}]]
  report_item spine [expr {$spine > 0.0 ? "NOTE" : "FAIL"}] \
    [format "%7.3f um between the rows, %d cells in it" $spine \
       [cells_inside [$die xMin] $south_line [$die xMax] $north_line]]
  report_item north_to_spine NOTE [format "%7.3f um largest offset of a pin edge from the spine" $north_offset]
  report_item south_to_spine NOTE [format "%7.3f um largest offset of a pin edge from the spine" $south_offset]
}

if { $failures } {
  puts [format "CHANNELS FAIL %d items, widest gap %.3f um" $failures $widest]
  exit 1
}
puts [format "CHANNELS PASS widest gap %.3f um, limit %.0f um" $widest $limit_um]
