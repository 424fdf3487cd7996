# ----------------------------------------------------------------------------
# hold_mop.tcl: delay cells on the endpoints that the hold repair leaves
# ----------------------------------------------------------------------------
# repair_timing -hold can stop short on a few endpoints: at global routing
# run R51's slice kept -5.8 ps at a scan input of bank 1's entry register,
# whose flop also drives the key compare, and its sign-off read -13.5 ps at
# FF on such a scan input; the top's repair stalled behind evt_ready in runs
# R46 and R49. Each endpoint still below the flow's hold margin then gets a
# hold buffer of its own on the endpoint pin alone (insert_buffer
# -load_pins), so that no other load of its driver is slowed, where the
# pin's setup slack leaves room for it. Rounds repeat with the new
# parasitics until no endpoint is left or nothing more can be done.
#
# Runs inside the global routing stage's repair, with global-route
# parasitics, in an incremental global route of its own.
proc hold_mop {} {
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] && $::env(HOLD_SLACK_MARGIN) ne "" ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Hold buffers by the deficit (ps at FF) that each one is taken to cover.
  set cells {{8 HB1xp67_ASAP7_75t_R} {16 HB2xp67_ASAP7_75t_R} {24 HB3xp67_ASAP7_75t_R} {1e9 HB4xp67_ASAP7_75t_R}}
  # A buffer is put in only where the setup slack exceeds this (ps).
  set setup_room 60.0
  set total 0
  for { set round 1 } { $round <= 4 } { incr round } {
    estimate_parasitics -global_routing
    # Every path end's slack and endpoint are read before any other timing
    # query: a setup query after the hold search deletes the path ends
    # (it crashed the top's stage in run R52).
    set ends {}
    set worst ""
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
      lappend ends [list [get_property $path endpoint] $slack]
    }
    set picks {}
    set left 0
    foreach end $ends {
      lassign $end pin slack
      if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "" || $iterm eq "NULL" } {
        incr left
        continue
      }
      set setup [get_property $pin slack_max]
      set deficit [expr {$margin - $slack}]
      if { [string is double -strict $setup] && $setup < $setup_room + $deficit } {
        incr left
        continue
      }
      foreach cell $cells {
        lassign $cell bound name
        if { $deficit <= $bound } {
          break
        }
      }
      lappend picks [list $pin $iterm $name]
    }
    utl::info FLW 985 [format "Hold mop-up round %d: %d endpoints under the %.1f ps margin (worst %s ps), %d given a hold buffer, %d without setup room or at a port." \
      $round [llength $ends] $margin [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [llength $picks] $left]
    if { [llength $picks] == 0 } {
      break
    }
    global_route -start_incremental
    # insert_buffer legalizes each new buffer with the detailed placer's
    # grid, which a session has only after a detailed placement.
    detailed_placement
    foreach pick $picks {
      lassign $pick pin iterm cell
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [$inst getLocation] x y
      }
      incr total
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "hold_mop_$total" -net_name "hold_mop_net_$total"
    }
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  utl::info FLW 986 [format "Hold mop-up: %d hold buffers." $total]
  report_worst_slack -min
  report_worst_slack -max
}
