# ----------------------------------------------------------------------------
# saif_window.tcl: window activity in the netlist's naming
# ----------------------------------------------------------------------------
# Run as: tclsh saif_window.tcl START.saif END.saif OUT.saif
# Both inputs come from one build and seed, dumped from time zero, so their
# nets line up one to one. The window's toggles and high time are the
# differences. Scopes below the design are joined with dots, as synthesis
# names flattened nets and registers, except at the slice instances, which
# stay instances of their own (slices[N].u_slice) as in the top's netlist.
lassign $argv start_file end_file out_file
set design_path {spe_power_tb bench dut}

proc read_header {channel} {
  set timescale ""
  while { [gets $channel line] >= 0 } {
    regexp {^\s*\(TIMESCALE\s+([^)]+)\)} $line -> timescale
    if { [regexp {^\s*\(DURATION\s+([0-9]+)\)} $line -> duration] } {
      return [list $timescale $duration]
    }
  }
  error "no DURATION in the SAIF header"
}

set start [open $start_file]
set end [open $end_file]
lassign [read_header $start] timescale start_duration
lassign [read_header $end] end_timescale end_duration
if { $timescale eq "" || $timescale ne $end_timescale } {
  error "time scales differ or are missing: '$timescale' and '$end_timescale'"
}
set duration [expr {$end_duration - $start_duration}]
if { $duration <= 0 } {
  error "the end file ($end_duration) does not run past the start file ($start_duration)"
}

# ============================================================================
# Walk both files together
# ============================================================================
# Each net line gives T0, T1, TZ, TX, TB and TC. A net whose end counts are
# below its start counts means that the two runs differ.
set stack {}
set nets 0
set kept 0
set groups [dict create]
set pattern {^\s*\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TZ\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TB\s+(\d+)\)\s+\(TC\s+(\d+)\)\)\s*$}
while { [gets $end line] >= 0 } {
  if { [gets $start start_line] < 0 } {
    error "start file ends early, at: $line"
  }
  if { [regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> name] } {
    lappend stack $name
    continue
  }
  if { [regexp {^\s*\(NET\s*$} $line] } {
    lappend stack ""
    continue
  }
  if { [regexp {^\s*\)\s*$} $line] } {
    set stack [lrange $stack 0 end-1]
    continue
  }
  if { ![regexp $pattern $line -> net t0 t1 tz tx tb tc] } {
    if { [string trim $line] eq "" || [string trim $line] eq ")" } {
      continue
    }
    error "unparsed SAIF line: $line"
  }
  if { ![regexp $pattern $start_line -> start_net s0 s1 sz sx sb sc] || $start_net ne $net } {
    error "the two runs do not line up at $net"
  }
  incr nets
  set scopes [lrange $stack 0 end-1]
  if { [lrange $scopes 0 2] ne $design_path } {
    continue
  }
  set below [lrange $scopes 3 end]

  # Slice instances keep their own level
  set instance ""
  if { [llength $below] >= 2 && [regexp {^slices\[[0-9]+\]$} [lindex $below 0]] &&
       [lindex $below 1] eq "u_slice" } {
    set instance "[lindex $below 0].u_slice"
    set below [lrange $below 2 end]
  }
  set name [string map {\\\[ [ \\\] ]} $net]
  if { [llength $below] } {
    set name "[join $below .].$name"
  }

  set toggles [expr {$tc - $sc}]
  set high [expr {$t1 - $s1}]
  set low [expr {$t0 - $s0}]
  set unknown [expr {$tx - $sx}]
  if { $toggles < 0 || $high < 0 || $low < 0 || $unknown < 0 } {
    error "$net has fewer toggles or less time at the end than at the start"
  }
  dict lappend groups $instance [list $name $low $high $unknown $toggles]
  incr kept
}
close $start
close $end
if { $kept == 0 } {
  error "no nets below [join $design_path /]"
}

# ============================================================================
# Write the window
# ============================================================================
# Brackets are escaped as the SAIF format wants for bits of a name.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set out [open $out_file w]
puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE $timescale)"
puts $out "(DURATION $duration)\n(INSTANCE spe"
foreach instance [concat [list ""] [lsort [lsearch -all -inline -not [dict keys $groups] ""]]] {
  if { ![dict exists $groups $instance] } {
    continue
  }
  if { $instance ne "" } {
    puts $out " (INSTANCE [escaped $instance]"
  }
  puts $out "  (NET"
  foreach entry [dict get $groups $instance] {
    lassign $entry name low high unknown toggles
    puts $out "   ([escaped $name] (T0 $low) (T1 $high) (TX $unknown) (TC $toggles))"
  }
  puts $out "  )"
  if { $instance ne "" } {
    puts $out " )"
  }
}
puts $out ")\n)"
close $out
puts [format "saif_window: %d of %d nets kept, %d slice instances, window %.1f ns" $kept $nets \
        [expr {[dict size $groups] - [dict exists $groups ""]}] [expr {$duration / 1000.0}]]
