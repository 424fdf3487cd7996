# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placement, per clock domain
# ----------------------------------------------------------------------------
# Runs after global placement, so chains follow the cells' positions. Each
# flop's clock is traced back through clock gates and buffers to its port.
# In a slice, the core domain is split west to east into SCAN_CHAINS equal
# chains. At the top, chain 0 holds the timebase domain, and the core
# domain's flops form one segment ahead of each slice chain, next to that
# slice, so every chain ends in a slice. Within a chain the flops are taken
# column by column, up one column and down the next, so that an even number
# of columns ends the chain beside the pin edge where it began.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set column_width [expr {round(6.0 * $dbu)}]

# ============================================================================
# Netlist helpers
# ============================================================================
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [$inst getBlock] "scan_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

# A port moves to the net of the chain's last flop. A tie cell that drove
# it and now drives nothing is removed with its net.
proc move_port {bterm net} {
  set old [$bterm getNet]
  $bterm connect $net
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$old getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      set driver [driver_of $old]
      if { $driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Column serpentine from the given side (bottom or top).
proc serpentine {flops column_width start} {
  set columns {}
  foreach inst $flops {
    lassign [center $inst] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $inst]
  }
  set order {}
  set upward [expr {$start eq "bottom"}]
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 0 [dict get $columns $column]]
    if { !$upward } {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Chains never end on a synchronizer's first stage.
proc keep_synchronizer_inside {order} {
  set last [lindex $order end]
  if { [llength $order] > 1 && [string match *u_sync.first_q* [$last getName]] } {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  return $order
}

proc stitch {order source} {
  set net $source
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  return $net
}

# Splits a list sorted by x into parts of equal length, the first ones one
# longer where it does not divide.
proc split_even {items parts} {
  set result {}
  set start 0
  for { set part 0 } { $part < $parts } { incr part } {
    set size [expr {([llength $items] - $start) / ($parts - $part)}]
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# ============================================================================
# Flops by clock domain
# ============================================================================
set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { $port eq "" } {
    utl::error FLW 971 "No clock port found for [$inst getName]."
  }
  dict lappend domains $port $inst
}
dict for {port flops} $domains {
  utl::info FLW 972 "Scan domain $port: [llength $flops] flops."
}

proc by_x {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [center $inst] 0] $inst]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_[incr ::scan_nets]"]
    $bterm connect $net
  }
  return $net
}

set ::scan_nets 0
set lengths {}

# ============================================================================
# Slice: core domain west to east
# ============================================================================
if { $::env(DESIGN_NAME) eq "spe_slice" } {
  if { [dict size $domains] != 1 || ![dict exists $domains clk] } {
    utl::error FLW 973 "A slice has one clock domain, found [dict keys $domains]."
  }
  set chain 0
  foreach part [split_even [by_x [dict get $domains clk]] $chains] {
    set order [keep_synchronizer_inside [serpentine $part $column_width bottom]]
    set last [stitch $order [port_net $block "scan_in\[$chain\]"]]
    move_port [$block findBTerm "scan_out\[$chain\]"] $last
    lappend lengths [llength $order]
    incr chain
  }
}

# ============================================================================
# Top: timebase chain, then a core segment ahead of each slice chain
# ============================================================================
# The slice chain k - 1 enters at slice pin scan_in[(k - 1) % 2] of slice
# (k - 1) / 2. Its segment takes the core flops nearest that slice in x.
if { $::env(DESIGN_NAME) eq "spe" } {
  set order [keep_synchronizer_inside [serpentine [by_x [dict get $domains tb_clk]] $column_width bottom]]
  set last [stitch $order [port_net $block "scan_in\[0\]"]]
  move_port [$block findBTerm "scan_out\[0\]"] $last
  lappend lengths [llength $order]

  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp {slices\\?\[([0-9]+)\\?\]} [$inst getName] -> index] } {
      dict set slices $index $inst
    }
  }
  set entries {}
  for { set chain 1 } { $chain < $chains } { incr chain } {
    set slice [expr {($chain - 1) / 2}]
    set pin [expr {($chain - 1) % 2}]
    if { ![dict exists $slices $slice] } {
      utl::error FLW 974 "Slice $slice not found."
    }
    set inst [dict get $slices $slice]
    set iterm [$inst findITerm "scan_in\[$pin\]"]
    lappend entries [list [lindex [center $inst] 0] $chain $iterm]
  }
  set entries [lsort -real -index 0 $entries]
  set parts [split_even [by_x [dict get $domains clk]] [llength $entries]]
  foreach entry $entries part $parts {
    lassign $entry x chain iterm
    set order [keep_synchronizer_inside [serpentine $part $column_width bottom]]
    set port [port_net $block "scan_in\[$chain\]"]
    $iterm disconnect
    set last [stitch $order $port]
    $iterm connect $last
    lappend lengths [llength $order]
  }
}

utl::info FLW 975 "Scan chains stitched: lengths [lsort -integer -unique $lengths] in [llength $lengths] chains."
global_connect
