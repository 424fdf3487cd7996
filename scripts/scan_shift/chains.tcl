# ----------------------------------------------------------------------------
# chains.tcl: scan chains traced from a database, with its netlist
# ----------------------------------------------------------------------------
# Runs in openroad. SCAN_DB names the database, SCAN_EDIT an optional script
# that alters it in memory first (the broken chains of tests/cases), and
# SCAN_OUT the folder that receives LEVEL.v, LEVEL.chains and chains.svh.
# At the top, SCAN_SLICE_CHAINS names the slice's own LEVEL.chains, whose
# lengths and inversions are added to the chains that run through a slice.
read_db $::env(SCAN_DB)
if { [info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne "" } {
  source $::env(SCAN_EDIT)
}

set block [ord::get_db_block]
set level [$block getName]
set out $::env(SCAN_OUT)
set errors 0

proc fail {message} {
  puts "SCAN_SHIFT ERROR $::level: $message"
  incr ::errors
}

# ============================================================================
# Netlist
# ============================================================================
# Cells without signal pins have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v

# ============================================================================
# Tracing
# ============================================================================
# From a net, the next element of a chain is found through buffers and
# inverters: the SI pin of a scan flop, a scan_in pin of a hardened slice,
# or a scan_out port. Exactly one must be found.
proc next_element {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net invert
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName] $invert]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin eq "SI" } {
        lappend found [list flop $inst $invert]
      } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
        lappend found [list slice $iterm $invert]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        lappend queue [list [output_net $inst] $invert]
      } elseif { [regexp {^(INV|CKINV)} $master] } {
        lappend queue [list [output_net $inst] [expr {!$invert}]]
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set flops [$inst getName] 0
  }
}

# Slice chain lengths and inversions, at the top
set slice_chains {}
if { [info exists ::env(SCAN_SLICE_CHAINS)] && $::env(SCAN_SLICE_CHAINS) ne "" } {
  set file [open $::env(SCAN_SLICE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^chain ([0-9]+) length ([0-9]+) invert ([01])} $line -> chain length invert] } {
      dict set slice_chains $chain [list $length $invert]
    }
  }
  close $file
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set lengths {}
set inversions {}
set records {}

for { set chain 0 } { $chain < $chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set invert 0
  set segment 0
  set through ""
  set end ""
  while { $end eq "" } {
    if { $net eq "NULL" } {
      set end "an open net after $length flops"
      break
    }
    set found [next_element $net]
    if { [llength $found] != 1 } {
      set end "[llength $found] scan loads on net [$net getName] after $length flops"
      break
    }
    lassign [lindex $found 0] kind object path_invert
    set invert [expr {$invert ^ $path_invert}]
    switch $kind {
      flop {
        set name [$object getName]
        if { [dict get $flops $name] } {
          set end "a loop at $name"
          break
        }
        dict set flops $name [expr {$chain + 1}]
        incr length
        incr segment
        set invert [expr {!$invert}]
        set net [[$object findITerm QN] getNet]
      }
      slice {
        set pin [[$object getMTerm] getName]
        regexp {\[([0-9]+)\]} $pin -> slice_pin
        if { ![dict exists $slice_chains $slice_pin] } {
          set end "slice pin $pin without a traced slice chain"
          break
        }
        lassign [dict get $slice_chains $slice_pin] slice_length slice_invert
        incr length $slice_length
        set invert [expr {$invert ^ $slice_invert}]
        set inst [$object getInst]
        set through "[$inst getName]/$pin"
        set out_iterm [$inst findITerm "scan_out\[$slice_pin\]"]
        set net [expr {$out_iterm eq "NULL" ? "NULL" : [$out_iterm getNet]}]
      }
      port {
        if { $object ne "scan_out\[$chain\]" } {
          set end "port $object"
        } else {
          set end done
        }
      }
    }
  }
  if { $end ne "done" } {
    fail "chain $chain from scan_in\[$chain\] ends at $end"
  }
  lappend lengths $length
  lappend inversions $invert
  lappend records [format "chain %d length %d invert %d segment %d through %s" \
    $chain $length $invert $segment [expr {$through eq "" ? "-" : $through}]]
}

set off_chain {}
dict for {name chain} $flops {
  if { $chain == 0 } {
    lappend off_chain $name
  }
}
if { [llength $off_chain] } {
  fail "[llength $off_chain] of [dict size $flops] scan flops on no chain, [lindex $off_chain 0] first"
}

# ============================================================================
# Results
# ============================================================================
set file [open $out/$level.chains w]
puts $file [join $records "\n"]
close $file

# The testbench takes the chains as macros.
set file [open $out/chains.svh w]
puts $file "// chains.svh: scan chains of $level, written by chains.tcl"
puts $file "`define SCAN_CHAINS $chains"
puts $file "`define SCAN_LENGTHS '{[join $lengths {, }]}"
puts $file "`define SCAN_INVERSIONS '{[join $inversions {, }]}"
puts $file "`define SCAN_LONGEST [tcl::mathfunc::max 0 {*}$lengths]"
close $file

foreach record $records {
  puts "SCAN_SHIFT INFO $level: $record"
}
puts "SCAN_SHIFT INFO $level: [dict size $flops] scan flops, $chains chains, lengths $lengths"
if { $errors } {
  puts "SCAN_SHIFT TRACE FAIL $level: $errors errors"
} else {
  puts "SCAN_SHIFT TRACE PASS $level"
}
