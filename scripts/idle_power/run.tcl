# ----------------------------------------------------------------------------
# run.tcl: idle power check from testbench activity to netlist power
# ----------------------------------------------------------------------------
# Run as: tclsh run.tcl from the repository root, with POWER_WORK (a build
# folder) and the FLAT_* settings of flat_session.tcl.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set here [file join $root scripts idle_power]
set work [file normalize $::env(POWER_WORK)]
file mkdir $work
cd $root

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# A window in ns ("start end") set here overrides the testbench's FIGURE
# lines. POWER_CASE names a script that changes these settings, as the
# failing case under tests/cases does.
set seed [setting POWER_SEED 1]
set tests [dict create load workload idle aging]
set windows [dict create load [setting POWER_LOAD_WINDOW ""] idle [setting POWER_IDLE_WINDOW ""]]
if { [setting POWER_CASE ""] ne "" } {
  source $::env(POWER_CASE)
}

# ============================================================================
# Simulator
# ============================================================================
# The RTL and testbench as the design lists them, under a wrapper that dumps
# SAIF, with SRAM and clock gate models of its own in place of the kit's.
# The build is redone when a source is newer than the simulator.
set channel [open design.json]
set design [read $channel]
close $channel
proc json_list {text key} {
  if { ![regexp "\"$key\": \\\[(\[^\]\]*)\\\]" $text -> body] } {
    error "no $key list in design.json"
  }
  return [regexp -all -inline {[^\s",]+} $body]
}
set rtl [json_list $design files]
regexp {"bench":\s*\{(.*)} $design -> bench_text
set bench [json_list $bench_text files]
set models [list $here/fakeram_256x128.sv $here/fakeram7_256x32.sv $here/ICGx4_ASAP7_75t_R.sv]
set sources [concat $models $rtl $bench [list $here/spe_power_tb.sv]]

set simulator $work/obj/sim
set stale [expr {![file exists $simulator]}]
foreach source $sources {
  if { !$stale && [file mtime $source] > [file mtime $simulator] } {
    set stale 1
  }
}
if { $stale } {
  puts "POWER building the simulator in $work/obj"
  file delete -force $work/obj
  exec verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --Mdir $work/obj --top-module spe_power_tb -o sim -j 4 -Itb -Irtl {*}$sources >& $work/build.log
}

# ============================================================================
# Windows
# ============================================================================
# A plain run of each test must pass and gives the window from its FIGURE
# lines, unless a window is set. Two dumping runs from time zero then stop
# at the window's start and end.
proc simulate {test log args} {
  catch { exec $::simulator +verilator+seed+$::seed +seed=$::seed +test=$test {*}$args >& $log }
  set channel [open $log]
  set text [read $channel]
  close $channel
  return $text
}

set failures 0
proc verdict {name ok detail} {
  puts [format "POWER %-16s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if { !$ok } {
    incr ::failures
  }
}

dict for {window test} $tests {
  set text [simulate $test $work/$window.log]
  if { ![regexp -line {^BENCH PASS$} $text] } {
    error "the $test run does not pass, see $work/$window.log"
  }
  set span [dict get $windows $window]
  set source "set by hand"
  if { $span eq "" } {
    if { ![regexp -line "^FIGURE ${window}_start_ns (\\d+)$" $text -> start] ||
         ![regexp -line "^FIGURE ${window}_end_ns (\\d+)$" $text -> end] } {
      error "the $test run prints no $window window and none is set"
    }
    set span [list $start $end]
    set source "from the $test run"
  }
  lassign $span start end

  set counts {}
  foreach {edge stop} [list start $start end $end] {
    set text [simulate $test $work/$window.$edge.log +stop_ns=$stop +dump_file=$work/$window.$edge.saif]
    if { ![regexp -line {^POWER stop \S+ ns, cycle (\d+), (\d+) descriptors accepted$} $text -> cycle accepted] } {
      error "the $test run did not reach $stop ns, see $work/$window.$edge.log"
    }
    lappend counts $cycle $accepted
  }
  lassign $counts start_cycle start_accepted end_cycle end_accepted
  set cycles [expr {$end_cycle - $start_cycle}]
  set accepted [expr {$end_accepted - $start_accepted}]
  puts [format "POWER %-16s %s to %s ns (%s), %d cycles, %d descriptors accepted" "${window}_window" \
          $start $end $source $cycles $accepted]
  puts "POWER [exec tclsh $here/saif_window.tcl $work/$window.start.saif $work/$window.end.saif $work/$window.saif]"
  set ::env(POWER_[string toupper $window]_SAIF) $work/$window.saif
  if { $window eq "load" } {
    verdict load_traffic [expr {$cycles > 0 && $accepted >= 0.9 * $cycles}] \
      [format "%.3f descriptors per cycle, at least 0.9 for full load" [expr {$cycles ? double($accepted) / $cycles : 0}]]
  } else {
    verdict idle_traffic [expr {$cycles > 0 && $accepted == 0}] "$accepted descriptors, none for idle"
  }
}

# ============================================================================
# Power of the netlists
# ============================================================================
set ::env(FLAT_CORNER) typical
set status [catch { exec sta -no_init -no_splash -threads 4 -exit $here/power.tcl 2>@1 } text]
set report [open $work/power.log w]
puts $report $text
close $report
foreach line [split $text \n] {
  if { [string match "POWER *" $line] || [string match "FLAT *" $line] } {
    puts $line
  }
}
if { $status || ![regexp -line {^POWER idle_share +PASS } $text] } {
  incr failures
}
if { ![regexp -line {^POWER idle_share } $text] } {
  puts "POWER the power run gave no figure, see $work/power.log"
}

if { $failures } {
  puts "POWER FAIL"
  exit 1
}
puts "POWER PASS"
