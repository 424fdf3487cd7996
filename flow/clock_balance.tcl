# ----------------------------------------------------------------------------
# clock_balance.tcl: gated branches delayed to the ungated registers' latency
# ----------------------------------------------------------------------------
# The tree builder balances each clock gate's branch on its own and the
# branches against each other only coarsely. On the slice's first tree the
# registers behind the clock gates came 380 to 460 ps after the clock port at
# SS, those on the root gate's own branch at 464 ps, while the registers of
# one branch lay within 10 ps of each other. Paths from the ungated
# registers into an early branch lost that difference in setup, and paths
# the other way needed hold buffers. Each early branch gets delay buffers in
# front of its clock gate's clock pin until its registers' median arrival is
# within a few ps of the reference: the median of the largest branch.
#
# Runs once the tree stands, with parasitics estimated from placement and
# the clocks propagated. The new buffers are placed beside their gate; the
# detailed placement at the end of the stage legalizes them.
set block [ord::get_db_block]
set balance_cell BUFx2_ASAP7_75t_L
set balance_tolerance 6.0
set balance_rounds 5

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The nearest clock gate upstream of a clock pin, through buffers and
# inverters; "port" when the pin's clock reaches the port without one.
proc balance_gate_of {iterm} {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [balance_driver $net]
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

proc balance_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Registers by the gate of their branch. Each SRAM is a branch of its own,
# delayed at its clock pin: the tree builder puts the SRAMs on a tree of
# their own, which clocked them about 50 ps ahead of the registers that
# write them, and setup repair cannot mend skew (it stalled at -44 ps on an
# SRAM input).
set branches {}
set insert_pin {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fakeram* $master] } {
    dict lappend branches "[$inst getName]" "[$inst getName]/clk"
    dict set insert_pin "[$inst getName]" "[$inst getName]/clk"
    continue
  }
  if { ![string match SDFH* $master] && ![string match DFF* $master] } {
    continue
  }
  set gate [balance_gate_of [$inst findITerm CLK]]
  dict lappend branches $gate "[$inst getName]/CLK"
  if { $gate ne "port" } {
    dict set insert_pin $gate "$gate/CLK"
  }
}

proc balance_arrivals {branches} {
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
      dict set result $gate [balance_median $values]
    }
  }
  return $result
}

set reference_gate ""
set reference_size 0
dict for {gate pins} $branches {
  if { [llength $pins] > $reference_size } {
    set reference_gate $gate
    set reference_size [llength $pins]
  }
}
if { $reference_gate eq "" } {
  utl::error FLW 991 "No registers found for clock balancing."
}

set inserted 0
set step {}
set previous {}
for { set round 0 } { $round < $balance_rounds } { incr round } {
  estimate_parasitics -placement
  set arrivals [balance_arrivals $branches]
  set reference [dict get $arrivals $reference_gate]
  set late 0
  set worst 0.0
  dict for {gate arrival} $arrivals {
    if { $gate eq "port" || $gate eq $reference_gate } {
      continue
    }
    set gap [expr {$reference - $arrival}]
    set worst [expr {max($worst, abs($gap))}]
    # What the buffers of the last round gained on this branch.
    if { [dict exists $previous $gate] && [dict exists $step $gate] && [dict get $step $gate] > 0 } {
      set gain [expr {($arrival - [dict get $previous $gate]) / [dict get $step $gate]}]
    } else {
      set gain 15.0
    }
    if { $gain < 3.0 } {
      set gain 3.0
    }
    dict set previous $gate $arrival
    dict set step $gate 0
    if { $gap <= $balance_tolerance } {
      if { $gap < -$balance_tolerance } {
        incr late
      }
      continue
    }
    # One buffer in the first round, to measure its delay here; then as many
    # as the measured delay asks for, rounded down, so that a branch
    # approaches the reference from below.
    set count [expr {$round == 0 ? 1 : max(1, int($gap / $gain))}]
    # Beside the pin that takes the delay: an SRAM's clock pin lies far from
    # its origin.
    set pin_name [dict get $insert_pin $gate]
    set inst [$block findInst $gate]
    set iterm [$inst findITerm [lindex [split $pin_name /] end]]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [$inst getLocation] x y
    }
    set dbu [$block getDbUnitsPerMicron]
    for { set i 0 } { $i < $count } { incr i } {
      incr inserted
      insert_buffer -buffer_cell $balance_cell -load_pins [get_pins [dict get $insert_pin $gate]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "clock_balance_$inserted" -net_name "clock_balance_net_$inserted"
    }
    dict set step $gate $count
  }
  utl::info FLW 992 [format "Clock balance round %d: reference %.1f ps (%s), largest gap %.1f ps, %d branches late, %d buffers so far." \
    $round $reference $reference_gate $worst $late $inserted]
}
estimate_parasitics -placement
set arrivals [balance_arrivals $branches]
set reference [dict get $arrivals $reference_gate]
set spread {}
dict for {gate arrival} $arrivals {
  if { $gate ne "port" } {
    lappend spread [expr {$arrival - $reference}]
  }
}
set spread [lsort -real $spread]
utl::info FLW 993 [format "Clock balance: %d buffers; branch medians from %.1f to %+.1f ps of the reference." \
  $inserted [lindex $spread 0] [lindex $spread end]]
