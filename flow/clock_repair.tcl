# ----------------------------------------------------------------------------
# clock_repair.tcl: SRAMs hung on the tree, then timing repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each SRAM clock pin joins the leaf net, below its former root, whose driver
# stands nearest to the pin.
proc pin_center {iterm} {
  set shape [$iterm getBBox]
  return [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_register 0
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [regexp {^(BUF|CKINV|INV|HB)} [$master getName]] } {
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      } elseif { [$master isSequential] || [string match ICG* [$master getName]] } {
        set feeds_register 1
      }
    }
    if { $feeds_register } {
      lappend leaves $current
    }
  }
  return $leaves
}

if { [info exists ::sram_clock_pins] } {
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    set root [$block findNet $net_name]
    lassign [pin_center $iterm] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
      foreach driver [$leaf getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        lassign [pin_center $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if { $best eq "" || $distance < $best_distance } {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if { $best eq "" } {
      utl::error FLW 983 "No leaf net under $net_name for $inst_name."
    }
    $iterm connect $best
    utl::info FLW 984 [format "%s clock on %s, driver %.1f um away." $inst_name [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# ============================================================================
# Functional repair
# ============================================================================
# Port budgets count from the tree's mean arrival, which exists only now, so
# the constraints are read again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { [info exists ::env(SKIP_SETUP_REPAIR)] && $::env(SKIP_SETUP_REPAIR) } {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}

# ============================================================================
# Shift repair
# ============================================================================
# Scan enable is held low in the functional constraints, so the shift paths
# from each flop to the next one's scan input get their hold repair here,
# under the shift constraints, before the functional ones return.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -hold

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
