# ----------------------------------------------------------------------------
# macros.tcl: slice SRAM row along the north edge
# ----------------------------------------------------------------------------
# Each bank is a pair: the key memory mirrored (MY, pins east), a logic
# channel, then the state memory (R0, pins west). Both pin edges face the
# channel, which holds the bank's read registers and hold buffers. The backs
# of neighbouring pairs touch, so the row has no channel without pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# Memories by bank
# ============================================================================
set key_memories   {}
set state_memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { ![regexp {banks\\?\[([0-9]+)\\?\]} [$inst getName] -> bank] } {
    utl::error FLW 911 "Memory [$inst getName] belongs to no bank."
  }
  switch [$master getName] {
    fakeram_256x128 { dict set key_memories $bank $inst }
    fakeram7_256x32 { dict set state_memories $bank $inst }
    default { utl::error FLW 912 "Unexpected macro [$master getName]." }
  }
}
set banks [lsort -integer [dict keys $key_memories]]
if { [llength $banks] != 4 || [lsort -integer [dict keys $state_memories]] ne $banks } {
  utl::error FLW 913 "Expected a key and a state memory in each of four banks."
}

# ============================================================================
# Row geometry
# ============================================================================
# The pair gap only keeps the macros' edge shapes apart. Channels share the
# rest of the core width equally.
proc micron_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}
proc micron_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

set pair_gap 0.432
set macro_width 0.0
foreach bank $banks {
  set macro_width [expr {$macro_width + [micron_width [dict get $key_memories $bank]] \
                                      + [micron_width [dict get $state_memories $bank]]}]
}
set pairs [llength $banks]
set channel [expr {($core_right - $core_left - $macro_width - ($pairs - 1) * $pair_gap) / $pairs}]
utl::info FLW 914 [format "SRAM row: %d pairs, channels %.2f um wide." $pairs $channel]

# Pins of the memories sit on M4 tracks (pitch 0.048 um), and x stays on the
# placement site (0.054 um).
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ============================================================================
# Placement
# ============================================================================
set x $core_left
foreach bank $banks {
  set key [dict get $key_memories $bank]
  set state [dict get $state_memories $bank]

  set y [snap [expr {$core_top - [micron_height $key]}] 0.048]
  place_macro -macro_name [$key getName] -location [list [snap $x 0.054] $y] -orientation MY
  set x [expr {$x + [micron_width $key] + $channel}]

  set y [snap [expr {$core_top - [micron_height $state]}] 0.048]
  place_macro -macro_name [$state getName] -location [list [snap $x 0.054] $y] -orientation R0
  set x [expr {$x + [micron_width $state] + $pair_gap}]
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

