# ----------------------------------------------------------------------------
# route_vt_apply.tcl: threshold-voltage ECO on the routed database, apply
# ----------------------------------------------------------------------------
# Reads the detailed router's database (ECO_DB, in the results folder) on
# its own, without the timing or global-routing set-up of the flow, applies
# the swaps that flow/route_vt_eco.tcl listed (5_2_route_vt.swaps) and
# writes 5_2_route_vt.odb, which the flow's fill-cell step then reads. The
# stage fails if a listed cell or master is missing, if a new master differs
# from the old in size or pin shapes, or if the wire of any net differs
# after the swaps from the router's.
read_db $::env(RESULTS_DIR)/$::env(ECO_DB)
set db [ord::get_db]
set block [ord::get_db_block]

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

# Each signal net's wire as the router wrote it: the length of its encoding
# and its count of shapes and vias.
proc vt_wires { block } {
  set wires {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      lappend wires [$net getName] none
    } else {
      lappend wires [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $wires
}

set wires_before [vt_wires $block]
set in [open $::env(RESULTS_DIR)/5_2_route_vt.swaps]
set swaps [read $in]
close $in

set wrong 0
set applied 0
foreach { name master_name } $swaps {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    puts "VT-APPLY missing cell $name or master $master_name"
    incr wrong
    continue
  }
  if { [vt_pin_shapes [$inst getMaster]] ne [vt_pin_shapes $master] } {
    puts "VT-APPLY $name: [[$inst getMaster] getName] and $master_name differ in size or pin shapes"
    incr wrong
    continue
  }
  $inst swapMaster $master
  incr applied
}
if { [vt_wires $block] ne $wires_before } {
  puts "VT-APPLY the wires changed"
  incr wrong
}
if { $wrong > 0 } {
  error "VT-APPLY: $wrong faults; the routed database is not written"
}
puts "VT-APPLY $applied cells swapped, every net's wire as routed"
write_db $::env(RESULTS_DIR)/5_2_route_vt.odb
