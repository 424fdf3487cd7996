# ----------------------------------------------------------------------------
# route_prepare.tcl: the top's global routing hook
# ----------------------------------------------------------------------------
# The shared hook (flow/route_prepare.tcl), and a hold margin on the input
# ports for the repair at global routing.
#
# The descriptor inputs' wires run about 300 um from the west edge to the
# intake's registers, and their hold slack fell by about 30 ps between this
# stage's estimate and the extracted route: run R33's sign-off read -12.4 ps
# at FF at din_data[11] and -6.6 ps at SS at scan_in[3] into a scan input,
# after a repair here to the flow's margin of 10 ps. The flow's margin on
# every endpoint (30 ps from the tree stage on) found 15,711 endpoints at the
# tree stage and was stopped. Here only the clk inputs' minimum delays are
# lowered by INPUT_HOLD_MARGIN (ps) for the hold repair and its mop-up, and
# restored after them: the repair's own setup guard, and the mop-up's setup
# room, keep the setup slack of those paths. The sign-off constraints are
# not changed.
source $::env(FLOW_DIR)/route_prepare.tcl

if { [info commands ::flow_repair_timing] eq "" } {
  utl::error FLW 954 "The top's hold margin expects GRT_REPAIR_ITERATIONS and the shared hook's repair_timing."
}

# The minimum input delays of the stage's constraints, as written after the
# tree stage: one command for each port, relative to the clk reference pin.
proc spe_input_min_delays {} {
  set file $::env(RESULTS_DIR)/4_cts.sdc
  set handle [open $file]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^set_input_delay\s+(\S+)\s+(-clock \[get_clocks \{clk\}\] -min .*)$} $line -> value rest] } {
      lappend lines [list $value $rest]
    }
  }
  close $handle
  if { [llength $lines] == 0 } {
    utl::error FLW 955 "No minimum input delay on clk in $file."
  }
  return $lines
}

# Lowers the clk inputs' minimum delays by INPUT_HOLD_MARGIN and returns
# what restores them; empty where no margin is set.
proc spe_lower_inputs {} {
  if { ![info exists ::env(INPUT_HOLD_MARGIN)] || $::env(INPUT_HOLD_MARGIN) eq "" || $::env(INPUT_HOLD_MARGIN) == 0 } {
    return {}
  }
  set delays [spe_input_min_delays]
  foreach delay $delays {
    lassign $delay value rest
    eval set_input_delay [expr {$value - $::env(INPUT_HOLD_MARGIN)}] $rest
  }
  utl::info FLW 956 [format "Hold repair with the clk inputs' minimum delays %.1f ps lower (%d ports)." \
    $::env(INPUT_HOLD_MARGIN) [llength $delays]]
  return $delays
}

# A second -add_delay on the same clock keeps the earlier, lower delay, so
# each port's minimum delay is removed before it is set back.
proc spe_restore_inputs {delays} {
  foreach delay $delays {
    lassign $delay value rest
    if { ![regexp {\[get_ports \{([^\}]*)\}\]\s*$} $rest -> ports] } {
      utl::error FLW 957 "No port in the minimum input delay: $rest"
    }
    unset_input_delay -clock [get_clocks clk] -min [get_ports $ports]
    eval set_input_delay $value $rest
  }
}

# The hold repair and the hold mop-up after it (flow/hold_mop.tcl) both see
# the lowered delays.
if { [info commands ::spe_hold_repair_timing] eq "" } {
  rename ::flow_repair_timing ::spe_hold_repair_timing
  proc ::flow_repair_timing { args } {
    if { [lsearch -exact $args -hold] < 0 } {
      return [uplevel 1 [list ::spe_hold_repair_timing {*}$args]]
    }
    set delays [spe_lower_inputs]
    set failed [catch { uplevel 1 [list ::spe_hold_repair_timing {*}$args] } result options]
    spe_restore_inputs $delays
    report_worst_slack -min
    return -options $options $result
  }
  rename ::hold_mop ::spe_hold_mop
  proc ::hold_mop { args } {
    set delays [spe_lower_inputs]
    set failed [catch { uplevel 1 [list ::spe_hold_mop {*}$args] } result options]
    spe_restore_inputs $delays
    report_worst_slack -min
    return -options $options $result
  }
}
