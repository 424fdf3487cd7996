# ----------------------------------------------------------------------------
# place_prepare.tcl: memory feeds and scan enable before repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Memory feeds
# ============================================================================
# The memories block M1 to M4 and M5 runs vertically, so a net that drives
# the same input of memories in several bank channels cannot cross from one
# channel to the next. Each channel gets its own buffer at its foot, below
# the macro row, and the routes stay in the logic band until they turn up
# their channel. A key memory (MY) has its pins on its east edge, a state
# memory (R0) on its west edge, and a bank's channel lies between the two.
set channels {}
set row_bottom ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match fakeram* $master] } {
    continue
  }
  if { ![regexp {banks\\?\[([0-9]+)\\?\]} [$inst getName] -> bank] } {
    utl::error FLW 921 "Memory [$inst getName] belongs to no bank."
  }
  set box [$inst getBBox]
  if { $row_bottom eq "" || [$box yMin] < $row_bottom } {
    set row_bottom [$box yMin]
  }
  if { [string match fakeram_256x128 $master] } {
    dict set channels $bank left [$box xMax]
  } else {
    dict set channels $bank right [$box xMin]
  }
}

set feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set feeds 0
if { [dict size $channels] > 0 } {
  set foot_y [expr {$row_bottom - round(3.0 * $dbu)}]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set by_bank {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"
           && [string match fakeram* [[$inst getMaster] getName]] } {
        regexp {banks\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
        dict lappend by_bank $bank $iterm
      }
    }
    if { [dict size $by_bank] < 2 } {
      continue
    }
    dict for {bank iterms} $by_bank {
      set name "feed_[incr feeds]"
      set feed [odb::dbInst_create $block $feed_master $name]
      set feed_net [odb::dbNet_create $block "${name}_out"]
      [$feed findITerm A] connect $net
      [$feed findITerm Y] connect $feed_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $feed_net
      }
      set center [expr {([dict get $channels $bank left] + [dict get $channels $bank right]) / 2}]
      $feed setLocation $center $foot_y
      $feed setPlacementStatus PLACED
    }
  }
}
utl::info FLW 922 "Memory feed buffers: $feeds."

# ============================================================================
# Scan enable
# ============================================================================
# The resizer leaves an input under case analysis unbuffered, so scan enable
# is released for the design repair and held again in place_repair.tcl.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
