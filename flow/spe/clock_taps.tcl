# ----------------------------------------------------------------------------
# clock_taps.tcl: trunk taps delayed to the slices' register latency
# ----------------------------------------------------------------------------
# The trees that the builder grows below the taps of clock_trunk.tcl differ
# in depth with each band's register count: their medians spread from 642
# to 709 ps on the ungated trunk (estimates, SS). Each early tap is delayed
# to the latest tap of its trunk, then each trunk to the slices' clock pins
# plus a slice's own latency, the max_clock_tree_path of its Liberty view.

# The flow sources this file inside a procedure, so the procedures below
# share these names as globals.
global block dbu delay_cell tap_tolerance tap_rounds insertion sinks root_of slice_taps inserted
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set tap_rounds 5

# Delays use the trunk's own cell, as the builder's delay buffers do, so
# that they scale with the trunk between corners. One adds about 17 ps at
# SS, and a smaller gap than the tolerance is left.
set delay_cell    BUFx12f_ASAP7_75t_L
set tap_tolerance 10.0

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Slice latency
# ============================================================================
set insertion ""
foreach file $::env(SLOW_LIB_FILES) {
  if { [string match spe_slice* [file tail $file]] } {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
      $text -> insertion
  }
}
if { $insertion eq "" } {
  utl::error FLW 945 "No max_clock_tree_path on the slice's clk pin in SLOW_LIB_FILES."
}

# ============================================================================
# Taps and roots
# ============================================================================
proc taps_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tap above a sink pin, through the builder's buffers.
proc taps_tap_of {iterm} {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set inst [taps_driver $net]
    if { $inst eq "" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return ""
    }
    if { [regexp {^clock_.*_tap_[0-9]+_} [$inst getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The pin that delays a tap's whole trunk: the gate's clock pin, or the
# trunk's first node below the root that clock_trunk.tcl names. Slice taps
# have none.
proc taps_root_of {tap} {
  set last $tap
  set net [[[$::block findInst $tap] findITerm A] getNet]
  while { $net ne "NULL" } {
    set inst [taps_driver $net]
    if { $inst eq "" } {
      return ""
    }
    set name [$inst getName]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return "$name/CLK"
    }
    if { [string match clock_trunk_root* $name] } {
      return [expr {[string match clock_slices* $last] ? "" : "$last/A"}]
    }
    set last $name
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] || [string match DFF* $master] } {
    set iterm [$inst findITerm CLK]
  } elseif { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
  } else {
    continue
  }
  set tap [taps_tap_of $iterm]
  if { $tap ne "" } {
    dict lappend sinks $tap "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}

set root_of {}
set slice_taps {}
foreach tap [dict keys $sinks] {
  set root [taps_root_of $tap]
  if { $root eq "" } {
    lappend slice_taps $tap
  }
  dict set root_of $tap $root
}
if { [llength $slice_taps] == 0 } {
  utl::error FLW 946 "Found no slice taps of clock_trunk.tcl."
}

# ============================================================================
# Arrivals
# ============================================================================
proc taps_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc taps_arrivals {pins} {
  return [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
}

proc taps_medians {} {
  set result {}
  dict for {tap pins} $::sinks {
    dict set result $tap [taps_median [taps_arrivals $pins]]
  }
  return $result
}

proc taps_means {} {
  set result {}
  foreach root [lsort -unique [dict values $::root_of]] {
    if { $root eq "" } {
      continue
    }
    set values {}
    dict for {tap pins} $::sinks {
      if { [dict get $::root_of $tap] eq $root } {
        lappend values {*}[taps_arrivals $pins]
      }
    }
    dict set result $root [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $result
}

proc taps_reference {} {
  set values {}
  foreach tap $::slice_taps {
    lappend values {*}[taps_arrivals [dict get $::sinks $tap]]
  }
  return [expr {[::tcl::mathop::+ {*}$values] / [llength $values] + $::insertion}]
}

# ============================================================================
# Delay
# ============================================================================
set inserted 0
proc taps_delay {pin count} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  for { set i 0 } { $i < $count } { incr i } {
    incr ::inserted
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name "clock_tap_delay_$::inserted" -net_name "clock_tap_delay_net_$::inserted"
  }
}

# Buffers in front of each key's pin until its arrival meets its target:
# one first, to measure the pin's own gain, then the rounded count. Each
# round is legalized before it is measured, because a chain spreads along
# its row and its wires add delay. Legalized only at the end of the stage,
# the chains cost 8 ps of hold margin after repair.
proc taps_meet {measure pin_of targets label} {
  set gains {}
  set before [$measure]
  for { set round 0 } { $round < $::tap_rounds } { incr round } {
    set added 0
    set step {}
    dict for {key target} $targets {
      set gap [expr {$target - [dict get $before $key]}]
      if { [dict exists $gains $key] } {
        set count [expr {int(floor($gap / [dict get $gains $key] + 0.5))}]
      } else {
        set count [expr {$gap > $::tap_tolerance ? 1 : 0}]
      }
      dict set step $key [expr {max(0, $count)}]
      if { $count > 0 } {
        taps_delay [dict get $pin_of $key] $count
        incr added $count
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set after [$measure]
    set worst 0.0
    dict for {key target} $targets {
      if { [dict get $step $key] > 0 } {
        set gain [expr {([dict get $after $key] - [dict get $before $key]) / [dict get $step $key]}]
        if { $gain > 3.0 } {
          dict set gains $key $gain
        }
      }
      set worst [expr {max($worst, abs($target - [dict get $after $key]))}]
    }
    utl::info FLW 947 [format "Clock taps, %s round %d: %d buffers, largest gap %.1f ps." $label $round $added $worst]
    set before $after
    if { $added == 0 } {
      break
    }
  }
}

# ============================================================================
# Taps, then trunks
# ============================================================================
set medians [taps_medians]
set latest {}
dict for {tap value} $medians {
  set root [dict get $root_of $tap]
  if { ![dict exists $latest $root] || $value > [dict get $latest $root] } {
    dict set latest $root $value
  }
}
set targets {}
set pin_of {}
dict for {tap value} $medians {
  dict set targets $tap [dict get $latest [dict get $root_of $tap]]
  dict set pin_of $tap "$tap/A"
}
taps_meet taps_medians $pin_of $targets taps

set reference [taps_reference]
set targets {}
set pin_of {}
foreach root [dict keys [taps_means]] {
  dict set targets $root $reference
  dict set pin_of $root $root
}
taps_meet taps_means $pin_of $targets trunks

set medians {}
dict for {tap value} [taps_medians] {
  if { [lsearch -exact $slice_taps $tap] < 0 } {
    lappend medians $value
  }
}
utl::info FLW 948 [format "Clock taps: %d buffers; reference %.1f ps (slice latency %.1f ps), register tap medians %.1f to %.1f ps." \
  $inserted [taps_reference] $insertion [::tcl::mathfunc::min {*}$medians] [::tcl::mathfunc::max {*}$medians]]
