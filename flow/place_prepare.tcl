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
# Scan enable tree
# ============================================================================
# Where the level sets SCAN_ENABLE_TREE, scan enable is built here as a
# shallow tree by location, because the design repair buffers a net along
# its Steiner tree and strings thousands of scattered loads into one chain.
# Loads are halved across the longer side of their box down to groups of at
# most 64, and the buffers likewise up to one root, at most 12 to a group.
# Each buffer stands on the member nearest its group's centroid, so that it
# lands among placed cells and not over a slice. A hardened block's pin is a
# heavy load with a long setup time and gets a buffer of its own. The repair
# then fixes only the slew that is left.
proc split_by_location {members limit} {
  if { [llength $members] <= $limit } {
    return [list $members]
  }
  set xs [lsort -integer [lmap member $members {lindex $member 0}]]
  set ys [lsort -integer [lmap member $members {lindex $member 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [split_by_location [lrange $sorted $half end] $limit]]
}

proc drive_group {block master name members} {
  set count [llength $members]
  set x_sum 0
  set y_sum 0
  foreach member $members {
    lassign $member x y
    incr x_sum $x
    incr y_sum $y
  }
  set x_mean [expr {$x_sum / $count}]
  set y_mean [expr {$y_sum / $count}]
  set nearest ""
  foreach member $members {
    lassign $member x y
    set distance [expr {abs($x - $x_mean) + abs($y - $y_mean)}]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
      set location [list $x $y]
    }
  }

  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  foreach member $members {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return [list {*}$location [$buffer findITerm A]]
}

set scan_enable_buffers 0
if { [info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE) } {
  set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
  set node_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

  # Leaves
  set cell_loads {}
  set block_loads {}
  foreach iterm [$scan_enable_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend block_loads [list $x $y $iterm]
    } else {
      lappend cell_loads [list $x $y $iterm]
    }
  }
  set level 0
  set inputs {}
  foreach group [split_by_location $cell_loads 64] {
    set name "scan_enable_buffer_${level}_[llength $inputs]"
    lappend inputs [drive_group $block $leaf_master $name $group]
  }
  foreach load $block_loads {
    set name "scan_enable_buffer_${level}_[llength $inputs]"
    lappend inputs [drive_group $block $leaf_master $name [list $load]]
  }
  incr scan_enable_buffers [llength $inputs]

  # Levels up to the root
  while { [llength $inputs] > 1 } {
    incr level
    set groups [split_by_location $inputs 12]
    set inputs {}
    foreach group $groups {
      set name "scan_enable_buffer_${level}_[llength $inputs]"
      lappend inputs [drive_group $block $node_master $name $group]
    }
    incr scan_enable_buffers [llength $inputs]
  }
  [lindex $inputs 0 2] connect $scan_enable_net
}
utl::info FLW 925 "Scan enable tree buffers: $scan_enable_buffers."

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
