# ----------------------------------------------------------------------------
# macros.tcl: slice rows on both sides of the central spine
# ----------------------------------------------------------------------------
# Slices 0 to N/2-1 stand north of the spine in R0, west to east, and the
# rest south of it mirrored (MX), so that every pin edge faces the spine.
# Each row keeps DIE_EDGE to its long die edge and is centred along it, with
# SLICE_CHANNEL between neighbours. The spine is what lies between the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set channel $::env(SLICE_CHANNEL)
set edge $::env(DIE_EDGE)

# ============================================================================
# Slices by index
# ============================================================================
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "spe_slice" } {
    continue
  }
  if { ![regexp {slices\\?\[([0-9]+)\\?\]} [$inst getName] -> index] } {
    utl::error FLW 951 "Slice [$inst getName] has no index."
  }
  dict set slices $index $inst
}
set count [dict size $slices]
if { $count != $::env(SLICES) } {
  utl::error FLW 952 "Found $count slices, expected $::env(SLICES)."
}

set master [[dict get $slices 0] getMaster]
set slice_width  [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# ============================================================================
# Rows
# ============================================================================
# The north row takes the extra slice when the count is odd. Positions stay
# on the placement site and row grid, which keeps the slices' M5 pins on the
# top's tracks.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set north [expr {($count + 1) / 2}]
set rows [list \
  [list 0 $north R0 [expr {$die_height - $edge - $slice_height}]] \
  [list $north $count MX $edge]]

foreach row $rows {
  lassign $row first last orient y
  set length [expr {($last - $first) * $slice_width + ($last - $first - 1) * $channel}]
  set x [expr {($die_width - $length) / 2.0}]
  for { set index $first } { $index < $last } { incr index } {
    set inst [dict get $slices $index]
    place_macro -macro_name [$inst getName] \
      -location [list [snap $x 0.054] [snap $y 0.27]] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {$x + $slice_width + $channel}]
  }
}
utl::info FLW 953 [format "Slices: %d north, %d south, spine %.1f um between the rows." \
  $north [expr {$count - $north}] [expr {$die_height - 2 * ($edge + $slice_height)}]]
