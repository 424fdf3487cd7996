# ----------------------------------------------------------------------------
# supply_via_off_grid.tcl: one supply via stack 3 nm off the M3 tracks
# ----------------------------------------------------------------------------
# Sourced by check_floorplan.tcl through CHECK_EDIT, on a placed slice. It
# adds a copy of the first VSS via whose pads include M3, moved 3 nm east,
# as the straps' former offset put every such via. The check must fail on
# the supply via grid.
set block [ord::get_db_block]
set done 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] || [$sbox getBlockVia] eq "NULL" } {
      continue
    }
    set via [$sbox getBlockVia]
    set layers {}
    foreach shape [$via getBoxes] {
      if { [$shape getTechLayer] ne "NULL" } {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if { "M3" ni $layers } {
      continue
    }
    lassign [$sbox getViaXY] x y
    odb::dbSBox_create $swire $via [expr {$x + 3}] $y STRIPE
    set done 1
    break
  }
  if { $done } {
    break
  }
}
if { !$done } {
  error "no VSS via with an M3 pad to move"
}
