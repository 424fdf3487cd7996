# ----------------------------------------------------------------------------
# clock_skew.tcl: clk arrival at every sink through the hierarchy
# ----------------------------------------------------------------------------
# Run as: sta -exit clock_skew.tcl, with the FLAT_* settings of
# flat_session.tcl, one corner per session. FLAT_EDIT names a script that
# alters the session first, as the failing case under tests/cases does.
set limit_ps 100.0
source [file join [file dirname [info script]] flat_session.tcl]
if { [info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne "" } {
  source $::env(FLAT_EDIT)
}

# ============================================================================
# Sinks
# ============================================================================
# Every register clock pin on clk and every SRAM clock pin, in the top and
# in all slices. Clock gates are part of the tree, not sinks.
set sinks [all_registers -clock clk -clock_pins]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_pins [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
if { [llength $sram_pins] != [llength $srams] } {
  error "[llength $srams] SRAMs but [llength $sram_pins] SRAM clock pins"
}

# ============================================================================
# Arrivals
# ============================================================================
# The rising edge's late arrival at each sink is its insertion delay, with
# the constraints' derates applied. Sinks are grouped by level: the top, the
# registers of the slices, and the SRAMs.
set arrivals {}
set missing {}
proc add_sink {pin group} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || abs($late) > 1e9 } {
    lappend ::missing [get_full_name $pin]
    return
  }
  lappend ::arrivals [list $late $early $group [get_full_name $pin]]
}
foreach pin $sinks {
  add_sink $pin [expr {[string match slices* [get_full_name $pin]] ? "slice_registers" : "top_registers"}]
}
foreach pin $sram_pins {
  add_sink $pin srams
}

set failures 0
if { [llength $missing] } {
  puts [format "SKEW %-16s FAIL  %d sinks without a clk arrival, first %s" sinks [llength $missing] \
          [lindex $missing 0]]
  incr failures
}
if { [llength $arrivals] == 0 } {
  puts "SKEW FAIL no sink on clk"
  exit 1
}

# ============================================================================
# Figures
# ============================================================================
proc spread {entries label} {
  set sorted [lsort -real -index 0 $entries]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set sum 0.0
  set early_low [lindex $low 1]
  set early_high [lindex $low 1]
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
    set early_low [expr {min($early_low, [lindex $entry 1])}]
    set early_high [expr {max($early_high, [lindex $entry 1])}]
  }
  puts [format "SKEW %-16s %6d sinks, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps (early %.1f ps)" \
          $label [llength $entries] [lindex $low 0] [expr {$sum / [llength $entries]}] [lindex $high 0] \
          [expr {[lindex $high 0] - [lindex $low 0]}] [expr {$early_high - $early_low}]]
  return [list $low $high [expr {$sum / [llength $entries]}]]
}

foreach group {top_registers slice_registers srams} {
  set members [lsearch -all -inline -index 2 $arrivals $group]
  if { [llength $members] } {
    set mean($group) [lindex [spread $members $group] 2]
  } else {
    puts [format "SKEW %-16s      0 sinks" $group]
  }
}

# The balance between the levels is the top registers' mean insertion less
# that of the slice registers.
if { [info exists mean(top_registers)] && [info exists mean(slice_registers)] } {
  puts [format "SKEW %-16s %.1f ps, top registers against slice registers" balance \
          [expr {$mean(top_registers) - $mean(slice_registers)}]]
}
foreach slice $flat_slices {
  set name [get_full_name $slice]
  set members {}
  foreach entry $arrivals {
    if { [string first "$name/" [lindex $entry 3]] == 0 } {
      lappend members $entry
    }
  }
  if { [llength $members] } {
    spread $members $name
  }
}

lassign [spread $arrivals all_sinks] low high
set skew [expr {[lindex $high 0] - [lindex $low 0]}]
puts [format "SKEW %-16s latest  %.1f ps at %s" worst_pair [lindex $high 0] [lindex $high 3]]
puts [format "SKEW %-16s earliest %.1f ps at %s" worst_pair [lindex $low 0] [lindex $low 3]]
set pass [expr {$skew <= $limit_ps}]
puts [format "SKEW %-16s %s  %.1f ps at %s, limit %.0f ps" skew [expr {$pass ? "PASS" : "FAIL"}] \
        $skew $flat_corner $limit_ps]
if { !$pass } {
  incr failures
}
if { $failures } {
  puts "SKEW FAIL"
  exit 1
}
puts "SKEW PASS"
