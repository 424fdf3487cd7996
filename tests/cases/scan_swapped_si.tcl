# ----------------------------------------------------------------------------
# scan_swapped_si.tcl: SI pins of two flops on two chains swapped
# ----------------------------------------------------------------------------
# Sourced by the scan shift check after read_db, on either level. The tenth
# flop of chain 0 and the tenth of chain 1 trade their scan inputs, so each
# chain runs on into the other. The check must fail on it.
proc scan_flop_after {net} {
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        return $inst
      }
      if { [regexp {^(BUF|HB)} $master] && ![$iterm isOutputSignal] } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  error "no scan flop after net [$net getName]"
}

set block [ord::get_db_block]
set swapped {}
foreach chain {0 1} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for { set step 0 } { $step < 10 } { incr step } {
    set flop [scan_flop_after $net]
    set net [[$flop findITerm QN] getNet]
  }
  lappend swapped $flop
}

lassign $swapped first second
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "Swapped the scan inputs of [$first getName] and [$second getName]"
