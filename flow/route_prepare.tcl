# ----------------------------------------------------------------------------
# route_prepare.tcl: layer capacity and overflow handling at global routing
# ----------------------------------------------------------------------------
# ============================================================================
# Layer capacity
# ============================================================================
# GRT_ADJUSTMENTS lists layers and the share of their capacity that global
# routing keeps back, in place of the platform's setting.
if { [info exists ::env(GRT_ADJUSTMENTS)] && $::env(GRT_ADJUSTMENTS) ne "" } {
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ============================================================================
# Overflow left to the detailed router
# ============================================================================
# The flow's global routing step routes once with the project's flags
# (-allow_congestion among them), then routes again the nets that its later
# steps change, incrementally and without those flags; with overflow left,
# that incremental run stops the stage (GRT-0116). Every global_route call of
# the stage gets -allow_congestion here, so that the stage writes its
# database and the detailed router takes the overflow on. The overflow of
# each run is recorded in its run record.
#
# With the incremental repair skipped and no power recovery, nothing changes
# between the incremental start and end, and an incremental end with
# overflow left lost the global routes (EST-0005 at the next parasitics
# estimate): the pair is then skipped.
proc route_prepare_changes_nothing {} {
  set skip_repair [expr {[info exists ::env(SKIP_INCREMENTAL_REPAIR)] && $::env(SKIP_INCREMENTAL_REPAIR) ne "" && $::env(SKIP_INCREMENTAL_REPAIR)}]
  set recover [expr {[info exists ::env(RECOVER_POWER)] && $::env(RECOVER_POWER) ne "" && $::env(RECOVER_POWER) != 0}]
  return [expr {$skip_repair && !$recover}]
}

if { [info commands ::flow_global_route] eq "" } {
  rename ::global_route ::flow_global_route
  proc ::global_route { args } {
    set incremental [expr {[lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0}]
    if { $incremental && [route_prepare_changes_nothing] } {
      puts "route_prepare: nothing changed since global routing; skipping global_route $args"
      return
    }
    if { [lsearch -exact $args -allow_congestion] < 0 && [lsearch -exact $args -start_incremental] < 0 } {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::flow_global_route {*}$args]
  }
}

# The platform has no cell of LEF class CORE ANTENNACELL, so the antenna
# repair of this stage inserts nothing (GRT-0246); with overflow left it
# still dropped the global routes, and the parasitics estimate after it
# stopped the stage (EST-0005). Antennas are checked and repaired after
# detailed routing.
if { [info commands ::flow_repair_antennas] eq "" } {
  rename ::repair_antennas ::flow_repair_antennas
  proc ::repair_antennas { args } {
    puts "route_prepare: antenna repair left to detailed routing; skipping repair_antennas $args"
  }
}

# ============================================================================
# Clock layers
# ============================================================================
# CLOCK_ROUTING_LAYERS (such as M4-M5) keeps the clock nets on the layers
# whose resistance the tree was built with; the detailed router follows the
# guides. Empty leaves the clock on the signal layers.
if { [info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne "" } {
  puts "route_prepare: clock nets on $::env(CLOCK_ROUTING_LAYERS)"
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
}

# ============================================================================
# Bound on the setup repair at global routing
# ============================================================================
proc route_prepare_enabled {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" && $::env($name)}]
}
source $::env(FLOW_DIR)/hold_mop.tcl

# CLOCK_REBALANCE = 1 first balances the clock branches again on the global
# routes (flow/clock_rebalance.tcl), and HOLD_MOP = 1 ends the repair with a
# hold buffer on each endpoint that the hold repair left under its margin
# (flow/hold_mop.tcl).

# With the repair at global routing (SKIP_INCREMENTAL_REPAIR = 0), the flow
# repairs setup and hold in one repair_timing call. GRT_REPAIR_ITERATIONS
# splits that call in two: setup with at most that many iterations, then hold
# without a bound, as the single call would have done in that order.
if { [info exists ::env(GRT_REPAIR_ITERATIONS)] && $::env(GRT_REPAIR_ITERATIONS) ne ""
     && [info commands ::flow_repair_timing] eq "" } {
  rename ::repair_timing ::flow_repair_timing
  proc ::repair_timing { args } {
    set own [expr {[lsearch -exact $args -setup] >= 0 || [lsearch -exact $args -hold] >= 0
                   || [lsearch -exact $args -recover_power] >= 0 || [lsearch -exact $args -max_iterations] >= 0}]
    if { $own } {
      return [uplevel 1 [list ::flow_repair_timing {*}$args]]
    }
    # The stage bars the platform's list again just before its repair.
    source $::env(FLOW_DIR)/scan_sizes.tcl
    if { [route_prepare_enabled CLOCK_REBALANCE] } {
      source $::env(FLOW_DIR)/clock_rebalance.tcl
    }
    puts "route_prepare: setup repair bounded at $::env(GRT_REPAIR_ITERATIONS) iterations, then hold repair"
    uplevel 1 [list ::flow_repair_timing {*}$args -setup -max_iterations $::env(GRT_REPAIR_ITERATIONS)]
    uplevel 1 [list ::flow_repair_timing {*}$args -hold]
    if { [route_prepare_enabled HOLD_MOP] } {
      hold_mop
    }
  }
}
