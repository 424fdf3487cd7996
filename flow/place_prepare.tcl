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

# ============================================================================
# Scan port buffers
# ============================================================================
# The chains are stitched to the ports before the placer buffers them, and
# the port buffering leaves a scan input whose only load is a scan flop's
# SI, which case analysis on scan enable disables: the top's scan_in[0]
# reached the timebase's first scan flop with no buffer, and hold repair,
# which buffers no net that a port drives, left -181.4 ps there (run R26).
# A chain's last flop drives its scan output straight, and may drive
# functional loads on the same net. Each scan input whose net has no buffer
# among its loads gets one that takes over all its loads; each scan output
# whose driver is no buffer gets one that drives the port alone, on a net of
# the port's name, while the flop keeps its other loads.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_port_buffers 0
foreach port [get_ports -quiet {scan_in* scan_out*}] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    utl::error FLW 923 "Scan port $name has no net."
  }
  set input [string match {scan_in*} $name]
  set buffered 0
  foreach iterm [$net getITerms] {
    set is_buffer [string match {BUF*} [[[$iterm getInst] getMaster] getName]]
    if { $is_buffer && ($input ? [$iterm isInputSignal] : [$iterm isOutputSignal]) } {
      set buffered 1
    }
  }
  if { $buffered } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  regsub -all {[^A-Za-z0-9]+} $name _ stem
  set buffer [odb::dbInst_create $block $buffer_master "port_${stem}buf"]
  if { $input } {
    set loads_net [odb::dbNet_create $block "port_${stem}net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $loads_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $loads_net
  } else {
    $net rename "port_${stem}net"
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr scan_port_buffers
}
utl::info FLW 924 "Scan port buffers: $scan_port_buffers."
