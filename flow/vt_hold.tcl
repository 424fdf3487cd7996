# ----------------------------------------------------------------------------
# vt_hold.tcl: hold repair by threshold voltage, sourced by route_vt_eco.tcl
# ----------------------------------------------------------------------------
# On each failing hold path, one combinational data-path cell at a time goes
# to the next slower threshold voltage of the same cell (same footprint and pin shapes).
# A swap is kept only if the endpoint's hold slack grows and the setup slack
# through the cell stays at VT_ECO_SETUP_GUARD (ps) or better, or no worse
# than before where it was below, and the level's worst setup slack does not
# fall. Up to four passes; each cell is tried once.
# Registers are left alone: on run R27's slice, eight launching scan flops
# moved to the slow threshold passed this test, and the session's report of
# the slice's worst setup slack then read -1,320.7 ps (from -143.9 ps).
# Whether the flops or this session's timing after the swaps made that
# figure was not found: on the top (run R30) the report after this step read
# -1,637.1 ps with only combinational cells swapped, while sign-off of the
# applied database read -90.6 ps. The swaps are judged by sign-off of the
# applied database, not by this session's figures.
# Expects $block (the odb block) and vt_report from the caller.
# The platform names its three thresholds by suffix; a cell goes one step
# slower at a time.
proc vt_slower { name } {
  foreach { from to } { _SL _L _L _R } {
    if { [regsub "${from}\$" $name $to slower] } {
      if { [[ord::get_db] findMaster $slower] ne "NULL" } { return $slower }
      return ""
    }
  }
  return ""
}

# Slack through a pin in the reports' time unit (ps); a pin that no
# constrained path crosses counts as unbounded.
proc vt_pin_slack { pin kind } {
  set slack [get_property $pin $kind]
  if { ![string is double -strict $slack] } { return 1e30 }
  return $slack
}

# Setup slack in ps that a hold swap must leave through its cell.
set guard [expr {[env_var_exists_and_non_empty VT_ECO_SETUP_GUARD] ? $::env(VT_ECO_SETUP_GUARD) : 10}]
set hold_kept 0
set hold_undone 0
set tried [dict create]
# A path found before a swap is not read after it: the swap rebuilds the
# timing graph's edges, and this OpenROAD aborted reading a stale path. Each
# pass first takes the failing endpoints and their data-path cells and pins,
# which a swap keeps. They are held as objects: a name with brackets would
# be read as a pattern.
proc vt_hold_work { } {
  set work {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    # Only the data path, from the startpoint (the launching register's
    # output) on: points before it would belong to the clock tree, which is
    # left alone.
    set startpoint [get_full_name [get_property $path startpoint]]
    set points [get_property $path points]
    set first 0
    for { set i 0 } { $i < [llength $points] } { incr i } {
      if { [get_full_name [get_property [lindex $points $i] pin]] eq $startpoint } {
        set first $i
        break
      }
    }
    set cells {}
    foreach point [lrange $points $first end] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } { continue }
      lappend cells [get_cells -of_objects $pin] $pin
    }
    lappend work [get_property $path endpoint] $cells
  }
  return $work
}

for { set pass 0 } { $pass < 4 } { incr pass } {
  set work [vt_hold_work]
  if { [llength $work] == 0 } { break }
  puts "VT-ECO hold pass $pass: [expr {[llength $work] / 2}] failing endpoints"
  foreach { endpoint cells } $work {
    foreach { cell out_pin } $cells {
      set inst_name [get_full_name $cell]
      if { [dict exists $tried $inst_name] } { continue }
      set inst [sta::sta_to_db_inst $cell]
      if { [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] } { continue }
      set old [[$inst getMaster] getName]
      set new [vt_slower $old]
      if { $new eq "" } { continue }
      dict set tried $inst_name 1
      set hold_before [vt_pin_slack $endpoint slack_min]
      set setup_before [vt_pin_slack $out_pin slack_max]
      set worst_before [sta::worst_slack_cmd max]
      replace_cell $cell $new
      set hold_after [vt_pin_slack $endpoint slack_min]
      set setup_after [vt_pin_slack $out_pin slack_max]
      set setup_ok [expr {($setup_after >= $guard || $setup_after >= $setup_before)
                          && [sta::worst_slack_cmd max] >= $worst_before}]
      if { $hold_after > $hold_before && $setup_ok } {
        puts [format "VT-ECO hold %s %s -> %s: hold %.1f -> %.1f ps, setup through it %.1f ps" \
          $inst_name $old $new $hold_before $hold_after $setup_after]
        incr hold_kept
        if { $hold_after >= 0 } { break }
      } else {
        replace_cell $cell $old
        incr hold_undone
      }
    }
  }
}
puts "VT-ECO hold swaps kept $hold_kept, undone $hold_undone"
vt_report "hold"
