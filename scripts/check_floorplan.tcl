# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
# Make runs it with the level's flow settings in the environment. CHECK_EDIT
# names a script that alters the design in memory first, as the failing
# cases under tests/cases do.
read_db $::env(CHECK_DB)
if { [info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne "" } {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)

# ============================================================================
# Targets
# ============================================================================
# Pin sides map port patterns to die edges. The slice faces the spine with
# its south edge; the top takes inputs west and outputs east.
set targets {
  spe_slice {
    utilization  {50.0 56.0}
    orients      {R0 MY}
    pin_sides    {* south}
    pin_layers   {M5}
    top_layer    M5
    supply_layer M5
    chains       2
    balanced_from 0
  }
  spe {
    utilization  {}
    orients      {R0 MX}
    pin_sides    {{din_* tb_clk tb_rst_n clk rst_n scan_en scan_in*} west
                  {dout_* evt_* scan_out*} east}
    pin_layers   {M4 M6}
    top_layer    M7
    supply_layer M9
    chains       17
    balanced_from 1
  }
}
if { ![dict exists $targets $level] } {
  utl::error FLW 940 "No floorplan targets for $level."
}
set target [dict get $targets $level]

set failures 0
proc report_check {name ok detail} {
  puts [format "FLOORPLAN %-13s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if { !$ok } {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    lappend cells $inst
  }
}

# ============================================================================
# Utilization
# ============================================================================
# Cells, taps and macros over the core, as sign-off counts it.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set range [dict get $target utilization]
if { [llength $range] } {
  lassign $range low high
  report_check utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2, target %s to %s%%" $utilization $core_area $low $high]
} else {
  puts [format "FLOORPLAN %-13s NOTE  %.1f%% of %.0f um2, no target" utilization $utilization $core_area]
}

# ============================================================================
# Keep-outs
# ============================================================================
# No row may enter the halo of a macro, and once the cells are legalized
# (every cell on a row), no cell either. A halo of zero fails.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && [$box xMax] > $left &&
                [$box yMin] < $top && [$box yMax] > $bottom}]
}

set row_bottoms {}
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set off_row 0
foreach inst $cells {
  if { ![dict exists $row_bottoms [[$inst getBBox] yMin]] } {
    incr off_row
  }
}

set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set left   [expr {[$box xMin] - $halo_x}]
  set right  [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top    [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    if { [overlaps [$row getBBox] $left $bottom $right $top] } {
      lappend intruders "row [$row getName] at [$macro getName]"
    }
  }
  if { $off_row } {
    continue
  }
  foreach inst $cells {
    if { [overlaps [$inst getBBox] $left $bottom $right $top] } {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
report_check keep_outs [expr {$halo_x > 0 && $halo_y > 0 && [llength $intruders] == 0}] \
  [format "halo %.2f x %.2f um, %d intrusions%s%s" [microns $halo_x] [microns $halo_y] \
     [llength $intruders] [expr {[llength $intruders] ? " ([lindex $intruders 0])" : ""}] \
     [expr {$off_row ? ", cells not legalized yet" : ""}]]

# ============================================================================
# Macro orientation
# ============================================================================
set allowed [dict get $target orients]
set turned {}
foreach macro $macros {
  if { [$macro getOrient] ni $allowed } {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
report_check orientation [expr {[llength $macros] > 0 && [llength $turned] == 0}] \
  [expr {[llength $turned] ? [join $turned ", "] : "[llength $macros] macros in $allowed"}]

# ============================================================================
# Pin sides and layers
# ============================================================================
proc edge_of {box die} {
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  return inside
}

set die [$block getDieArea]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {patterns wanted} [dict get $target pin_sides] {
    foreach pattern $patterns {
      if { [string match $pattern $name] && $side eq "" } {
        set side $wanted
      }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { ![llength $boxes] } {
    lappend misplaced "$name unplaced"
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set edge [edge_of $box $die]
    if { $edge ne $side || $layer ni [dict get $target pin_layers] } {
      lappend misplaced "$name on $edge $layer"
    }
  }
  incr pins
}
report_check pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, [lindex $misplaced 0]" : "$pins pins on their edges"}]

# ============================================================================
# Routing layers
# ============================================================================
# The flow's signal limit, the pins above, and every supply shape.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set flow_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if { [$layer getRoutingLevel] > $supply_level } {
        incr high
      }
    }
  }
}
report_check routing [expr {$flow_level <= $top_level && $high == 0}] \
  [format "signals up to %s (target %s), %d supply shapes above %s" $::env(MAX_ROUTING_LAYER) \
     [dict get $target top_layer] $high [dict get $target supply_layer]]

# ============================================================================
# Scan
# ============================================================================
# Every flop is a scan flop with SE on scan enable, and so is every clock
# gate's SE. Chains are traced from each scan output back through buffers,
# and through a hardened slice from its scan output to its scan input, to
# the chain's own scan input once any SI is connected. Chains of one clock
# domain are balanced to one flop; at the top, chain 0 is the timebase's.
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
set plain {}
set scan_flops {}
set loose_enable {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [string match DFF* $name] } {
    lappend plain [$inst getName]
  }
  if { [string match SDFH* $name] } {
    lappend scan_flops $inst
  }
  if { [string match SDFH* $name] || [string match ICG* $name] } {
    set net [[$inst findITerm SE] getNet]
    set source [expr {$net eq "NULL" ? "NULL" : $net}]
    while { $source ne "NULL" && $source ne $scan_enable } {
      set driver ""
      foreach iterm [$source getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] } {
        set source NULL
        break
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
    if { $source eq "NULL" } {
      lappend loose_enable [$inst getName]
    }
  }
}
report_check scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain"
report_check scan_enable [expr {[llength $loose_enable] == 0}] \
  [expr {[llength $loose_enable] ? "[llength $loose_enable] SE pins off scan enable, [lindex $loose_enable 0]" : "every SE on $::env(SCAN_ENABLE_PORT)"}]

proc driver_through_buffers {net} {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return {open ""}
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return [list flop $inst]
    }
    if { [[$inst getMaster] isBlock] &&
         [regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> pin] } {
      set net [[$inst findITerm "scan_in\[$pin\]"] getNet]
      continue
    }
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return [list logic [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {open ""}
}

set stitched 0
foreach inst $scan_flops {
  if { [[$inst findITerm SI] getNet] ne "NULL" } {
    incr stitched
  }
}
if { $stitched == 0 } {
  puts [format "FLOORPLAN %-13s NOTE  not stitched yet, %d chains planned" chains [dict get $target chains]]
} else {
  set lengths {}
  set broken {}
  set seen 0
  for { set chain 0 } { $chain < [dict get $target chains] } { incr chain } {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if { $port eq "NULL" } {
      lappend broken "scan_out\[$chain\] missing"
      continue
    }
    lassign [driver_through_buffers [$port getNet]] kind object
    set length 0
    while { $kind eq "flop" && $length <= [llength $scan_flops] } {
      incr length
      lassign [driver_through_buffers [[$object findITerm SI] getNet]] kind object
    }
    if { $kind ne "port" || $object ne "scan_in\[$chain\]" } {
      lappend broken "chain $chain ends at $kind $object"
    }
    lappend lengths $length
    incr seen $length
  }
  set balanced [lrange $lengths [dict get $target balanced_from] end]
  set spread [expr {[llength $balanced] ? [tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced] : 0}]
  report_check chains [expr {![llength $broken] && $seen == [llength $scan_flops] && $spread <= 1}] \
    [format "%d chains, lengths %s, %d of %d flops%s" [llength $lengths] \
       [lsort -integer -unique $lengths] $seen [llength $scan_flops] \
       [expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]]
}

# ============================================================================
# Supply via stacks on the routing grid
# ============================================================================
# The M1 to M5 via stacks under the M5 supply straps leave a pad (90 by 34
# nm) on M3, the one vertical layer that they cross, where the strap's x
# places it. Each such pad's centre has to lie on an M3 track: the pad then
# covers the track under it and both neighbours, and the next tracks stand
# 18 nm off, the kit's spacing. A pad 3 nm off the grid left a track 15 nm
# from it, where the detailed router left wire ends that it could not move.
# The pads on M2 and M4 follow the rows' rails, as the kit's cells do, and
# the rows' 270 nm height is no multiple of the M4 pitch.
set off_grid 0
set pads 0
set first_off ""
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via eq "NULL" } {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if { $layer eq "NULL" || [$layer getName] ne "M3" } {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if { $grid eq "NULL" } {
          report_check pad_grid 0 "no track grid on [$layer getName]"
          continue
        }
        if { [$layer getDirection] eq "VERTICAL" } {
          set doubled [expr {[$shape xMin] + [$shape xMax] + 2 * $via_x}]
          set count [$grid getNumGridPatternsX]
          set pattern getGridPatternX
        } else {
          set doubled [expr {[$shape yMin] + [$shape yMax] + 2 * $via_y}]
          set count [$grid getNumGridPatternsY]
          set pattern getGridPatternY
        }
        incr pads
        set on 0
        for { set i 0 } { $i < $count } { incr i } {
          lassign [$grid $pattern $i] origin lines step
          set offset [expr {$doubled - 2 * $origin}]
          if { $offset >= 0 && $offset % (2 * $step) == 0 && $offset / (2 * $step) < $lines } {
            set on 1
            break
          }
        }
        if { !$on } {
          incr off_grid
          if { $first_off eq "" } {
            set first_off [format "%s %s pad at (%.3f, %.3f)" $net_name [$layer getName] \
              [microns [expr {[$shape xMin] + $via_x}]] [microns [expr {[$shape yMin] + $via_y}]]]
          }
        }
      }
    }
  }
}
report_check pad_grid [expr {$pads > 0 && $off_grid == 0}] \
  [format "%d of %d supply via pads on M3 off its tracks%s" $off_grid $pads \
     [expr {$first_off ne "" ? ", first $first_off" : ""}]]

if { $failures } {
  utl::error FLW 941 "$failures floorplan checks failed for $level."
}
puts "FLOORPLAN all checks passed for $level"
