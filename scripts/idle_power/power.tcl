# ----------------------------------------------------------------------------
# power.tcl: idle and full-load standard-cell power at TT
# ----------------------------------------------------------------------------
# Run as: sta -exit power.tcl, with the FLAT_* settings of flat_session.tcl
# (FLAT_CORNER=typical) and the window files that saif_window.tcl writes in
# POWER_LOAD_SAIF and POWER_IDLE_SAIF.
set limit_pct 15.0
source [file join [file dirname [info script]] .. flat_session.tcl]
set period [get_property [get_clocks clk] period]

# ============================================================================
# Activity of one window
# ============================================================================
# The window file names nets as the netlists do, so registers are found by
# their instance names less the suffix that synthesis adds ($_DFF_P_ and the
# like). A register with only QN gets the inverted duty. Outputs of the kit
# cells that the RTL instantiates (clock gates, SRAMs) are named by instance
# and pin. Nets that kept their RTL names get the activity on their drivers.
# The rest is propagated by the timer from these pins and the ports.
proc read_window {file} {
  set channel [open $file]
  set scale 1e-12
  set duration 0
  set instance ""
  set found [dict create]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\(TIMESCALE\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\)} $line -> number unit] } {
      set scale [expr {$number * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif { [regexp {^\(DURATION\s+([0-9]+)\)} $line -> duration] } {
    } elseif { [regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> name] && $name ne "spe" } {
      set instance "[string map {\\[ [ \\] ]} $name]/"
    } elseif { [regexp {^\s*\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\)\s+\(TX\s+\d+\)\s+\(TC\s+(\d+)\)\)} $line \
                  -> name high toggles] } {
      dict set found "$instance[string map {\\[ [ \\] ]} $name]" [list $toggles $high]
    }
  }
  close $channel
  if { $duration == 0 || [dict size $found] == 0 } {
    error "$file holds no window"
  }
  # Toggles per clock cycle and time high, for set_power_activity
  set cycles [expr {$duration * $scale / ($::period * 1e-12)}]
  set window [dict create]
  dict for {name counts} $found {
    lassign $counts toggles high
    dict set window $name [list [expr {$toggles / $cycles}] [expr {double($high) / $duration}]]
  }
  return [list $cycles $window]
}

proc annotate {file} {
  lassign [read_window $file] cycles window
  read_saif -scope spe $file

  # Registers by name
  set done [dict create]
  set registers 0
  set matched 0
  foreach cell [all_registers -cells] {
    incr registers
    set name [get_full_name $cell]
    if { ![regexp {^(.*)\$_[A-Za-z0-9_]+$} $name -> rtl] || ![dict exists $window $rtl] } {
      continue
    }
    lassign [dict get $window $rtl] activity duty
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
      set_power_activity -pins $pin -activity $activity -duty $pin_duty
      dict set done [get_full_name $pin] 1
    }
    incr matched
  }

  # Clock gates and SRAMs by instance and pin
  set kit_pins 0
  set kit_matched 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      incr kit_pins
      set name "[get_full_name $cell].[get_property $pin lib_pin_name]"
      if { [dict exists $window $name] } {
        lassign [dict get $window $name] activity duty
        set_power_activity -pins $pin -activity $activity -duty $duty
        dict set done [get_full_name $pin] 1
        incr kit_matched
      }
    }
  }

  # Nets that kept their RTL names
  set nets_matched 0
  foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    if { ![dict exists $window $name] } {
      continue
    }
    lassign [dict get $window $name] activity duty
    set annotated 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if { ![get_property $pin is_hierarchical] && ![dict exists $done [get_full_name $pin]] } {
        set_power_activity -pins $pin -activity $activity -duty $duty
        set annotated 1
      }
    }
    incr nets_matched $annotated
  }
  return [list $cycles $registers $matched $kit_pins $kit_matched $nets_matched]
}

# Group totals of report_power, in watts
proc power_groups {} {
  sta::redirect_string_begin
  report_power -format json -digits 6
  set text [sta::redirect_string_end]
  set groups [dict create]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set pattern [string map [list GROUP $group] {"GROUP": [{][^}]*"total": ([-+0-9.eE]+)}]
    if { ![regexp $pattern $text -> watts] } {
      error "no $group total in report_power"
    }
    dict set groups $group $watts
  }
  return $groups
}

# ============================================================================
# Both windows
# ============================================================================
# Standard-cell power is the total less the SRAM macros (and pads, of which
# there are none).
set failures 0
foreach window {load idle} {
  set file $::env(POWER_[string toupper $window]_SAIF)
  lassign [annotate $file] cycles registers matched kit_pins kit_matched nets_matched
  sta::redirect_string_begin
  report_activity_annotation
  set summary [string map {"\n" ", "} [string trim [sta::redirect_string_end]]]
  set share [expr {100.0 * $matched / $registers}]
  puts [format "POWER %-16s %s, %.0f cycles" "${window}_window" $file $cycles]
  puts [format "POWER %-16s %d of %d registers (%.1f%%) by name, %d of %d clock gate and SRAM outputs, %d named nets" \
          "${window}_annotated" $matched $registers $share $kit_matched $kit_pins $nets_matched]
  puts [format "POWER %-16s %s" "${window}_pins" $summary]
  if { $share < 90.0 } {
    puts [format "POWER %-16s FAIL  under 90%% of the registers annotated, the figure would rest on guesses" \
            "${window}_annotated"]
    incr failures
  }
  set groups [power_groups]
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  set power($window) $cells
  puts [format "POWER %-16s %.3f mW standard cells (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW not counted" \
          "${window}_power" [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Sequential]}] \
          [expr {1e3 * [dict get $groups Combinational]}] [expr {1e3 * [dict get $groups Clock]}] \
          [expr {1e3 * [dict get $groups Macro]}]]
}

set ratio [expr {100.0 * $power(idle) / $power(load)}]
set pass [expr {$ratio <= $limit_pct}]
puts [format "POWER %-16s %s  %.2f%% of full load, limit %.0f%%" idle_share [expr {$pass ? "PASS" : "FAIL"}] \
        $ratio $limit_pct]
if { !$pass || $failures } {
  exit 1
}
