# ----------------------------------------------------------------------------
# pin_keepout.tcl: no slice pins beside the M5 supply straps
# ----------------------------------------------------------------------------
# The pin placer keeps pins off the straps but not away from them, so it put
# pins into the 0.096 um gap between a VSS and a VDD strap, where the straps'
# width calls for 0.072 um of spacing on each side. The top's router then
# could not reach them cleanly (run R19: 208 M5 spacing and short markers at
# the slices' pin edges). Each strap's stretch of the south edge, widened by
# the wide-metal spacing and a pin's width, is left out of pin placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set clearance 0.100

# ============================================================================
# Straps that reach the south edge
# ============================================================================
set spans {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if { $net eq "NULL" } { utl::error FLW 931 "Pin keep-out: no net $rail." }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getName] ne "M5" || [$box yMin] > [$die yMin] + 2 * $dbu } { continue }
      lappend spans [list [expr {[$box xMin] / double($dbu) - $clearance}] \
        [expr {[$box xMax] / double($dbu) + $clearance}]]
    }
  }
}
if { ![llength $spans] } { utl::error FLW 932 "Pin keep-out: no M5 strap reaches the south edge." }

# ============================================================================
# Merged keep-outs
# ============================================================================
set merged {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if { [llength $merged] && $low <= [lindex $merged end 1] } {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}

set excludes {}
foreach span $merged {
  lappend excludes -exclude [format "bottom:%.3f-%.3f" {*}$span]
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excludes]
utl::info FLW 933 "Pin keep-out: [llength $merged] stretches of the south edge beside the M5 straps."

# ============================================================================
# Even spread along the edge
# ============================================================================
source $::env(FLOW_DIR)/spe_slice/pin_spread.tcl
