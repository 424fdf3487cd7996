# ----------------------------------------------------------------------------
# channels_widened.tcl: one slice moved to open a wide channel
# ----------------------------------------------------------------------------
# Sourced by check_channels.tcl through CHECK_EDIT, on the top. The
# easternmost slice of the north row moves 2.16 um (40 sites) further east,
# which widens its channel past 12 um, so the check must fail on that gap.
# A fixed or firm macro refuses a move, so its status is released first.
set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set eastmost ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "spe_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { ([$box yMin] + [$box yMax]) / 2 > $middle &&
       ($eastmost eq "" || [$box xMin] > [[$eastmost getBBox] xMin]) } {
    set eastmost $inst
  }
}
set shift [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
lassign [$eastmost getLocation] x y
$eastmost setPlacementStatus PLACED
$eastmost setLocation [expr {$x + $shift}] $y
puts "channels_widened: [$eastmost getName] moved 2.16 um east"
