# ----------------------------------------------------------------------------
# clock_rebalance.tcl: the tree stage's clock balance redone on global routes
# ----------------------------------------------------------------------------
# flow/clock_balance.tcl sets each gated branch and each SRAM to the largest
# branch's median latency with parasitics estimated from placement. On the
# global routes the same branches move apart again: the SRAMs' clock nets
# cross the memories, which block M1 to M4, and detour through the channels
# between them (run R45's record), and the routed slices of runs R50 and R51
# launched their worst setup paths, from bank 2's entry register, about
# 33 ps after the registers that capture them. This step measures the
# branches again with global-route parasitics, before the setup repair of
# the global routing stage, and moves each branch towards the reference:
# a late branch loses balance buffers in front of its clock gate or SRAM
# clock pin (those of the tree stage and its own), an early one gains more.
#
# It edits only clock nets between a branch's gate and the tree, inside an
# incremental global route, so that the changed nets get new global routes,
# and the detailed placement legalizes the new buffers.
set rb_block [ord::get_db_block]
set rb_cell BUFx2_ASAP7_75t_L
set rb_tolerance 6.0
set rb_rounds 4

proc rb_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The nearest clock gate upstream of a clock pin, through buffers and
# inverters; "port" when the pin's clock reaches the port without one.
proc rb_gate_of {iterm} {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [rb_driver $net]
    if { $driver eq "" } {
      return port
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [$inst getName]
    }
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return port
    }
  }
  return port
}

proc rb_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The balance buffers in front of a pin, nearest first: a chain of
# clock_balance_* and clock_rebalance_* buffers, each of which drives only
# the next one or the pin.
proc rb_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [rb_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^clock_(re)?balance_[0-9]+$} [$inst getName]] } {
      break
    }
    set loads 0
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        incr loads
      }
    }
    if { $loads != 1 } {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Takes the named buffers out through the resizer, which moves each one's
# loads to its input net and keeps the parasitics and the incremental
# global route in step. remove_buffers with an empty or unknown name
# strips every buffer of the design, the clock tree too, so each name is
# looked up first and the count checked after.
proc rb_remove {block names} {
  if { [llength $names] == 0 } {
    return
  }
  foreach name $names {
    if { [$block findInst $name] eq "NULL" } {
      utl::error FLW 984 "Clock rebalance: no buffer $name."
    }
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  if { $removed != [llength $names] } {
    utl::error FLW 987 "Clock rebalance: $removed buffers removed where [llength $names] were named."
  }
}

# The delay of the buffer that drives a pin, wire included, at the slow
# corner (ps).
proc rb_delay {buffer pin_name} {
  set in [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]
  set out [get_property [get_pins $pin_name] arrival_max_rise]
  if { ![string is double -strict $in] || ![string is double -strict $out] } {
    return 0.0
  }
  return [expr {$out - $in}]
}

set rb_branches {}
set rb_insert_pin {}
foreach inst [$rb_block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fakeram* $master] } {
    dict lappend rb_branches "[$inst getName]" "[$inst getName]/clk"
    dict set rb_insert_pin "[$inst getName]" [list "[$inst getName]/clk" [$inst findITerm clk]]
    continue
  }
  if { ![string match SDFH* $master] && ![string match DFF* $master] } {
    continue
  }
  set gate [rb_gate_of [$inst findITerm CLK]]
  dict lappend rb_branches $gate "[$inst getName]/CLK"
  if { $gate ne "port" } {
    dict set rb_insert_pin $gate [list "$gate/CLK" [[$rb_block findInst $gate] findITerm CLK]]
  }
}

proc rb_arrivals {branches} {
  set result {}
  dict for {gate pins} $branches {
    set values {}
    foreach pin $pins {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      if { [string is double -strict $arrival] } {
        lappend values $arrival
      }
    }
    if { [llength $values] > 0 } {
      dict set result $gate [rb_median $values]
    }
  }
  return $result
}

set rb_reference_gate ""
set rb_reference_size 0
dict for {gate pins} $rb_branches {
  if { [llength $pins] > $rb_reference_size } {
    set rb_reference_gate $gate
    set rb_reference_size [llength $pins]
  }
}
if { $rb_reference_gate eq "" } {
  utl::error FLW 981 "Clock rebalance: no registers found."
}

# A branch gains or loses as many buffers as its nearest balance buffer's
# measured delay covers, rounded to the nearest, so that a gap under half a
# buffer is left; a branch without one counts 20 ps a buffer, about what a
# balance buffer measures on the global routes.
set rb_step 20.0
set rb_removed 0
set rb_inserted 0
set rb_dbu [$rb_block getDbUnitsPerMicron]
for { set round 0 } { $round <= $rb_rounds } { incr round } {
  estimate_parasitics -global_routing
  set arrivals [rb_arrivals $rb_branches]
  set reference [dict get $arrivals $rb_reference_gate]
  set gaps {}
  dict for {gate arrival} $arrivals {
    if { $gate ne "port" && $gate ne $rb_reference_gate } {
      dict set gaps $gate [expr {$arrival - $reference}]
    }
  }
  set spread [lsort -real [dict values $gaps]]
  utl::info FLW 982 [format "Clock rebalance round %d: reference %.1f ps (%s), branch medians from %+.1f to %+.1f ps, %d buffers removed and %d added so far." \
    $round $reference $rb_reference_gate [lindex $spread 0] [lindex $spread end] $rb_removed $rb_inserted]
  if { $round == $rb_rounds } {
    break
  }
  set edits {}
  dict for {gate gap} $gaps {
    if { $gap > $rb_tolerance } {
      lassign [dict get $rb_insert_pin $gate] pin_name iterm
      set chain [rb_chain $iterm]
      if { [llength $chain] == 0 } {
        continue
      }
      set delay [rb_delay [lindex $chain 0] $pin_name]
      if { $delay < 5.0 } {
        set delay $rb_step
      }
      set count [expr {min([llength $chain], int(round($gap / $delay)))}]
      if { $count > 0 } {
        lappend edits [list remove $gate [lmap buffer [lrange $chain 0 [expr {$count - 1}]] {$buffer getName}]]
      }
    } elseif { $gap < -$rb_tolerance } {
      lassign [dict get $rb_insert_pin $gate] pin_name iterm
      set chain [rb_chain $iterm]
      set delay $rb_step
      if { [llength $chain] > 0 } {
        set delay [rb_delay [lindex $chain 0] $pin_name]
        if { $delay < 5.0 } {
          set delay $rb_step
        }
      }
      set count [expr {int(round(-$gap / $delay))}]
      if { $count > 0 } {
        lappend edits [list insert $gate $count]
      }
    }
  }
  if { [llength $edits] == 0 } {
    break
  }
  global_route -start_incremental
  # insert_buffer legalizes each new buffer with the detailed placer's
  # grid, which a session has only after a detailed placement.
  detailed_placement
  foreach edit $edits {
    lassign $edit kind gate what
    if { $kind eq "remove" } {
      rb_remove $rb_block $what
      incr rb_removed [llength $what]
    } else {
      lassign [dict get $rb_insert_pin $gate] pin_name iterm
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      for { set i 0 } { $i < $what } { incr i } {
        incr rb_inserted
        insert_buffer -buffer_cell $rb_cell -load_pins [get_pins $pin_name] \
          -location [list [expr {double($x) / $rb_dbu}] [expr {double($y) / $rb_dbu}]] \
          -buffer_name "clock_rebalance_$rb_inserted" -net_name "clock_rebalance_net_$rb_inserted"
      }
    }
  }
  detailed_placement
  global_route -end_incremental
}
utl::info FLW 983 [format "Clock rebalance: %d balance buffers removed, %d added." $rb_removed $rb_inserted]
