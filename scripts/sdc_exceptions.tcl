# ----------------------------------------------------------------------------
# sdc_exceptions.tcl: every timing exception of a written constraint file
# still ends at named endpoints
# ----------------------------------------------------------------------------
# Run as: tclsh sdc_exceptions.tcl FILE.sdc
# The flow rewrites its constraints after each stage. An exception whose
# endpoints were deleted (the scan swap rebuilds every flop) is written
# without its -to, and then covers every path from its start: run R30's top
# carried set_max_delay 1000 and set_false_path -hold from all of tb_clk.
# Each exception of the project's constraints names its endpoints, so an
# exception without -to in a written file fails the check. A file that
# cannot be read, or holds no command at all, fails too.
if { [llength $argv] != 1 } {
  puts stderr "usage: tclsh sdc_exceptions.tcl FILE.sdc"
  exit 2
}
set path [lindex $argv 0]
if { [catch { open $path } chan] } {
  puts "SDC exceptions  FAIL  cannot read $path: $chan"
  exit 1
}
set text [read $chan]
close $chan

# Continued lines are joined first.
set text [string map [list "\\\n" " "] $text]

set commands 0
set exceptions 0
set open {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  incr commands
  set name [lindex [split $line] 0]
  if { $name ni {set_max_delay set_min_delay set_false_path set_multicycle_path} } {
    continue
  }
  incr exceptions
  if { ![regexp {(^|\s)-(rise_|fall_)?to\s} $line] } {
    lappend open [string range $line 0 119]
  }
}

if { $commands == 0 } {
  puts "SDC exceptions  FAIL  no command in $path"
  exit 1
}
if { [llength $open] } {
  puts "SDC exceptions  FAIL  [llength $open] of $exceptions exceptions have no endpoint in $path"
  foreach line $open {
    puts "  $line"
  }
  exit 1
}
puts "SDC exceptions  PASS  $exceptions exceptions, each with its endpoints, in $path"
