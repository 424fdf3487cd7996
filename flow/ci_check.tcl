# ----------------------------------------------------------------------------
# ci_check.tcl: constraints, macros and supplies of a placed database
# ----------------------------------------------------------------------------
# Runs once for each mode (CHECK_MODE) on CHECK_DB, with the committed
# constraints read as sign-off reads them, or the file CHECK_SDC for a failing
# case in tests/cases. Any failure stops CI.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)

set failures 0
proc report_check {name ok detail} {
  puts [format "CI %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if { !$ok } {
    incr ::failures
  }
}

# ============================================================================
# Constraints
# ============================================================================
# A warning while the file is read is a name that matches nothing. After it,
# check_setup must find no unconstrained endpoint, unclocked register or
# loop.
set sdc $::env(ROOT_DIR)/flow/constraints/$::env(DESIGN_NAME).$::env(CHECK_MODE).sdc
if { [info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" } {
  set sdc $::env(CHECK_SDC)
}
utl::teeStringBegin
read_sdc $sdc
set read_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $read_log]
report_check sdc [expr {$unmatched == 0}] "$unmatched warnings reading [file tail $sdc]"

utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
report_check constrained [expr {$setup_log eq ""}] \
  [expr {$setup_log eq "" ? "check_setup clean" : [lindex [split $setup_log "\n"] 0]}]

# The placed database holds scan flops only (registers with a D pin). In
# shift mode each one's SE must be held at 1, and no clock gate's SE may be
# constant, since OpenSTA then passes no clock through the gate.
if { $::env(CHECK_MODE) eq "shift" } {
  set registers [all_registers -edge_triggered -cells]
  set flops [llength [get_pins -of_objects $registers -filter "lib_pin_name == D"]]
  set held 0
  foreach pin [get_pins -of_objects $registers -filter "lib_pin_name == SE"] {
    if { [sta::pin_sim_logic_value $pin] eq "1" } {
      incr held
    }
  }
  set gates [get_cells -hierarchical -filter "is_clock_gate == 1" *]
  set constant 0
  foreach pin [get_pins -of_objects $gates -filter "lib_pin_name == SE"] {
    if { [sta::pin_sim_logic_value $pin] ne "X" } {
      incr constant
    }
  }
  report_check scan_enable [expr {$flops > 0 && $held == $flops && $constant == 0}] \
    "SE held at 1 on $held of $flops flops, constant on $constant of [llength $gates] clock gates"
}

# ============================================================================
# Macros
# ============================================================================
# Each macro is fixed, on the manufacturing grid, inside the core, in an
# orientation whose pins stay on a vertical edge, and apart from the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend illegal "$name not fixed"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend illegal "$name off grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "$name outside the core"
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    lappend illegal "$name rotated to [$inst getOrient]"
  }
  foreach other $macros {
    if { $other eq $inst || [$other getName] < $name } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
report_check macros [expr {[llength $illegal] == 0}] \
  [expr {[llength $illegal] ? [join [lrange $illegal 0 4] ", "] : "[llength $macros] legal"}]

# ============================================================================
# Supplies
# ============================================================================
# Every supply pin of every instance is on its net, and each net reaches all
# of them through the grid. Before legalization the cells' rails do not meet
# the grid yet, so the grid is then checked with the fixed instances only
# (the macros and taps).
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_pins
    }
  }
}
report_check supply_pins [expr {$open_pins == 0}] "$open_pins supply pins unconnected"

set row_bottoms {}
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set legalized 1
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![dict exists $row_bottoms [[$inst getBBox] yMin]] } {
    set legalized 0
    break
  }
}
set scope [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set ok [expr {![catch { check_power_grid -net $net {*}$scope } message]}]
  report_check grid_$net $ok [expr {$ok ? "grid reaches every [expr {$legalized ? {instance} : {fixed instance}}]" : $message}]
}

if { $failures } {
  utl::error FLW 931 "$failures CI checks failed in $::env(CHECK_MODE) mode."
}
