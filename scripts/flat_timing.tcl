# ----------------------------------------------------------------------------
# flat_timing.tcl: setup or hold across top and slices
# ----------------------------------------------------------------------------
# Run as: sta -exit flat_timing.tcl, with the FLAT_* settings of
# flat_session.tcl. The slow corner is judged for setup and the fast corner
# for hold, one corner per session. FLAT_EDIT names a script that alters the
# session first, as the failing case under tests/cases does.
source [file join [file dirname [info script]] flat_session.tcl]
set check [dict get {slow setup fast hold} $flat_corner]
set type [dict get {setup max hold min} $check]
if { [info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne "" } {
  source $::env(FLAT_EDIT)
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# A path found by the timer is valid only until the next search, so each
# one is printed at once, with the report settings of report_checks.
proc print_path {label verdict path} {
  puts [format "TIMING %-14s %-5s %9.1f ps  %s -> %s" $label $verdict [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc report_path {title path} {
  puts "\n$title"
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 0 0 0 1 1 1 0 0
  sta::set_report_path_digits 1
  sta::report_path_ends [list $path]
}

# ============================================================================
# Whole design
# ============================================================================
set failures 0
set wns [ps [sta::worst_slack_cmd $type]]
set tns [ps [sta::total_negative_slack_cmd $type]]
puts [format "TIMING %-14s NOTE  %s at %s" check $check $flat_corner]
puts [format "TIMING %-14s NOTE  %9.1f ps" wns $wns]
puts [format "TIMING %-14s NOTE  %9.1f ps, %d failing endpoints" tns $tns [sta::endpoint_violation_count $type]]
set paths [find_timing_paths -path_delay $type -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 4] {
  print_path worst NOTE $path
}
report_path "Worst path" [lindex $paths 0]

# ============================================================================
# Paths between the levels
# ============================================================================
# A path into a slice passes one of its input pins, a path out of it one of
# its output pins. Both directions must exist, or the link is wrong. The
# count of failing crossing endpoints stops at a cap to bound its time.
set count_cap 1000
set crossings [dict create \
  top_to_slice [get_pins -of_objects $flat_slices -filter "direction == input"] \
  slice_to_top [get_pins -of_objects $flat_slices -filter "direction == output"]]
dict for {direction pins} $crossings {
  set paths [find_timing_paths -path_delay $type -through $pins -slack_max 0 -group_path_count $count_cap \
               -endpoint_path_count 1 -sort_by_slack]
  set count [llength $paths]
  if { $count == 0 } {
    set paths [find_timing_paths -path_delay $type -through $pins -group_path_count 1 -sort_by_slack]
  }
  if { [llength $paths] == 0 } {
    puts [format "TIMING %-14s FAIL  no timed path" $direction]
    incr failures
    continue
  }
  set ok [expr {[get_property [lindex $paths 0] slack] >= 0.0}]
  print_path $direction [expr {$ok ? "PASS" : "FAIL"}] [lindex $paths 0]
  puts [format "TIMING %-14s NOTE  %s failing endpoints" $direction \
          [expr {$count < $count_cap ? $count : "$count_cap or more"}]]
  if { !$ok } {
    incr failures
  }
  report_path "Worst path, $direction" [lindex $paths 0]
}

set pass [expr {$wns >= 0.0}]
puts [format "TIMING %-14s %s  %.1f ps %s slack at %s, limit 0" slack [expr {$pass ? "PASS" : "FAIL"}] \
        $wns $check $flat_corner]
if { !$pass } {
  incr failures
}
if { $failures } {
  puts "TIMING FAIL"
  exit 1
}
puts "TIMING PASS"
