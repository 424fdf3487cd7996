# ----------------------------------------------------------------------------
# check_slvt.tcl: SLVT share of one level's standard cells
# ----------------------------------------------------------------------------
# Run as: CHECK_DB=x.odb [CHECK_EDIT=y.tcl] openroad -exit check_slvt.tcl
# CHECK_EDIT names a script that alters the design in memory first, as the
# failing case under tests/cases does.
set limit_pct 32.0

read_db $::env(CHECK_DB)
if { [info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne "" } {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "no block in $::env(CHECK_DB)"
}

# ============================================================================
# Count by flavor
# ============================================================================
# Fill, decap, tap and antenna cells (LEF classes CORE SPACER, WELLTAP and
# ANTENNACELL) are left out of the judged share. They carry no signal, their
# flavor is a flow setting rather than a timing choice, and their number
# grows with the free area, so counting them would only lower the share.
# Tie cells count. Macros (SRAMs, hardened slices) are not standard cells.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set logic_types    {CORE CORE_TIEHIGH CORE_TIELOW}
set flavors        {SL L R SRAM}

foreach flavor [concat $flavors other] {
  set logic($flavor) 0
  set physical($flavor) 0
}
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] || $flavor ni $flavors } {
    set flavor other
  }
  if { $type in $physical_types } {
    incr physical($flavor)
  } elseif { $type in $logic_types } {
    incr logic($flavor)
  } else {
    lappend unknown "[$inst getName] ([$master getName], $type)"
  }
}

# ============================================================================
# Report
# ============================================================================
set logic_total 0
set physical_total 0
foreach flavor [concat $flavors other] {
  incr logic_total $logic($flavor)
  incr physical_total $physical($flavor)
}
set level [$block getName]
puts [format "SLVT %-10s %s" database $::env(CHECK_DB)]
puts [format "SLVT %-10s %s, %d macros not counted" level $level $macros]
foreach flavor [concat $flavors other] {
  puts [format "SLVT %-10s %-5s %8d logic cells %8d fill, decap and tap" count $flavor \
          $logic($flavor) $physical($flavor)]
}

set failures 0
if { [llength $unknown] } {
  puts [format "SLVT %-10s FAIL  %d cells of no known class, first %s" classes [llength $unknown] \
          [lindex $unknown 0]]
  incr failures
}
if { $logic(other) > 0 } {
  puts [format "SLVT %-10s FAIL  %d logic cells of no known flavor" flavors $logic(other)]
  incr failures
}
if { $logic_total == 0 } {
  puts [format "SLVT %-10s FAIL  no standard cells in %s" share $level]
  exit 1
}

set all_total [expr {$logic_total + $physical_total}]
puts [format "SLVT %-10s NOTE  %.2f%% of %d cells with fill, decap and tap" share_all \
        [expr {100.0 * ($logic(SL) + $physical(SL)) / $all_total}] $all_total]
set share [expr {100.0 * $logic(SL) / $logic_total}]
set pass [expr {$share <= $limit_pct}]
puts [format "SLVT %-10s %s  %.2f%% (%d of %d logic cells), limit %.0f%%" share \
        [expr {$pass ? "PASS" : "FAIL"}] $share $logic(SL) $logic_total $limit_pct]
if { !$pass } {
  incr failures
}

if { $failures } {
  puts "SLVT FAIL $level"
  exit 1
}
puts "SLVT PASS $level"
