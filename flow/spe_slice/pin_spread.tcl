# ----------------------------------------------------------------------------
# pin_spread.tcl: slice pins spread evenly along the south edge
# ----------------------------------------------------------------------------
# The pin placer packs pins where their logic sits, and with a share of the
# edge for each group in data-flow order it packed 244 of the 511 pins
# between x = 40 and 80 um, while the sources of the event outputs and the
# request sequence sat 60 um from their pins (runs R21, R24, R25: 494 of 524
# global-route overflow markers and 8,084 of 8,345 sign-off routing
# violations between x = 38 and 62 um). Here, before pin placement, every
# signal pin is put in the order of the logic that it reaches (the mean x of
# the cells on its net in the placement without pins), the order is split
# into runs of a few pins, and each run gets its own stretch of the edge, in
# proportion to its pins, so that the pins spread evenly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Pins in one run: a run's stretch then holds about 2.7 um of edge, against
# 0.1 um a pin at the placer's minimum distance, so the supply straps'
# keep-outs (0.3 um in every 5.4 um) never fill one.
set pins_per_run 8

# ============================================================================
# Pins in the order of their logic
# ============================================================================
# Mean x of the cells on a port's net, in microns; a port that reaches no
# cell sorts by its name alone.
proc pin_spread_logic_x {bterm dbu} {
  set net [$bterm getNet]
  if { $net eq "NULL" } { return 0.0 }
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    incr count
  }
  if { $count == 0 } { return 0.0 }
  return [expr {$sum / $count}]
}

set entries {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk" } {
    continue
  }
  lappend entries [list [$bterm getName] [pin_spread_logic_x $bterm $dbu]]
}
# Sorted by name first, so that equal positions keep a fixed order.
set entries [lsort -real -index 1 [lsort -dictionary -index 0 $entries]]
set total [llength $entries]

# ============================================================================
# Runs and their stretches
# ============================================================================
clear_io_pin_constraints

set margin 2.0
set span [expr {$die_right - $die_left - 2 * $margin}]
set placed 0
set runs 0
for {set first 0} {$first < $total} {incr first $pins_per_run} {
  set run [lrange $entries $first [expr {$first + $pins_per_run - 1}]]
  set low  [expr {$die_left + $margin + $span * $placed / double($total)}]
  incr placed [llength $run]
  set high [expr {$die_left + $margin + $span * $placed / double($total)}]
  set names {}
  foreach entry $run { lappend names [lindex $entry 0] }
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $low $high] -pin_names [get_ports $names]
  incr runs
}

# The clock pin stands at the middle of the edge, as in pins.tcl.
set middle [expr {($die_left + $die_right) / 2.0}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]] \
  -pin_names [get_ports clk]
utl::info FLW 943 [format "Pin spread: %d pins in %d runs along %.1f um of the south edge." $total $runs $span]
