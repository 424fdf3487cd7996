# ----------------------------------------------------------------------------
# strap_keepout.tcl: no cells under M5 pairs beside tap columns
# ----------------------------------------------------------------------------
# Where a tap column stands just east of an M5 supply pair, the legalizer
# pushes the cells that it moves off the taps under the pair, and the pair's
# via stacks leave those cells' pins one M3 track (run R27: 116 of the
# router's 273 violations on the pair at x = 49.9 um). A hard placement
# blockage over each such pair keeps cells out from under it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tap_reach [expr {round(1.35 * $dbu)}]

# ============================================================================
# M5 supply pairs
# ============================================================================
set straps {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if { $net eq "NULL" } {
    utl::error FLW 957 "Strap keep-out: no net $rail."
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getName] ne "M5" || [$box isVia] } {
        continue
      }
      if { [$box getDY] < [$box getDX] } {
        continue
      }
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]

# Straps closer than a strap's width form one pair
set pairs {}
foreach strap $straps {
  lassign $strap low high
  if { [llength $pairs] && $low - [lindex $pairs end 1] <= [expr {round(0.2 * $dbu)}] } {
    lset pairs end 1 [expr {max([lindex $pairs end 1], $high)}]
  } else {
    lappend pairs [list $low $high]
  }
}
if { [llength $pairs] == 0 } {
  utl::error FLW 958 "Strap keep-out: no M5 supply straps found."
}

# ============================================================================
# Tap columns
# ============================================================================
set tap_columns {}
foreach inst [$block getInsts] {
  if { [string match "TAPCELL*" [[$inst getMaster] getName]] } {
    lappend tap_columns [lindex [$inst getLocation] 0]
  }
}
set tap_columns [lsort -unique -integer $tap_columns]

# ============================================================================
# Blockages
# ============================================================================
set blocked {}
foreach pair $pairs {
  lassign $pair low high
  foreach column $tap_columns {
    if { $column >= $high && $column - $high <= $tap_reach } {
      odb::dbBlockage_create $block $low [$core yMin] $high [$core yMax]
      lappend blocked [format "%.2f" [expr {$low / double($dbu)}]]
      break
    }
  }
}
utl::info FLW 959 "Strap keep-out: [llength $blocked] of [llength $pairs] M5 pairs blocked (x = [join $blocked {, }] um)."
