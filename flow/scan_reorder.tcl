# ----------------------------------------------------------------------------
# scan_reorder.tcl: scan chains reordered by clock tree leaf once the tree stands
# ----------------------------------------------------------------------------
# scan_stitch.tcl orders each chain by position alone, before the tree
# exists. Flops next to each other then often hang on different gated
# branches, whose skew turns the short shift paths into hold misses: on the
# slice's first tree every scan input that missed hold at FF was fed from a
# flop on another leaf net. Here each chain keeps its flops, its ports and
# its ends, and is walked again leaf by leaf: the flops of one leaf net stay
# together, so that only the steps from one leaf to the next can see skew.
# Leaves follow each other in a column serpentine of their centres, and the
# flops of a leaf in one of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_column [expr {round(12.0 * $dbu)}]
set flop_column [expr {round(3.0 * $dbu)}]

proc reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items are {x y payload}; returns the payloads in a column serpentine that
# starts at the bottom of the westmost column.
proc reorder_serpentine {items width} {
  set columns {}
  foreach item $items {
    lassign $item x y payload
    dict lappend columns [expr {$x / $width}] [list $y $payload]
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 0 [dict get $columns $column]]
    if { !$upward } {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

proc reorder_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan input fed by a net, directly or through buffers that repair or
# port buffering put on the way. Buffers passed are remembered, since they
# may be left without loads once the chain is stitched again.
proc reorder_find_si {net} {
  set front [list $net]
  set depth 0
  while { [llength $front] > 0 && $depth < 16 } {
    set next {}
    foreach n $front {
      foreach iterm [$n getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI" } {
          return $iterm
        }
        if { [reorder_is_buffer $inst] } {
          lappend ::reorder_buffers $inst
          set out [[$inst findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend next $out
          }
        }
      }
    }
    set front $next
    incr depth
  }
  return ""
}

# What the chain's last output feeds: a scan_out port, or a slice's scan
# input, directly or through buffers. Returns the pin that the new last
# output takes: the first buffer's input where the buffers on the way feed
# nothing else, else the port or the slice pin itself. A buffer that repair
# put on the way may also drive the last flop's functional loads; moving its
# input to another flop rewired those loads (a gate of the top's timebase
# counter took another flop's output, found by the equivalence check after
# the clock tree in run R16), so such a buffer is left to its loads.
proc reorder_find_end {net} {
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
      return [list bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] && [string match {scan_in*} [[$iterm getMTerm] getName]] } {
      return [list iterm $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![reorder_is_buffer [$iterm getInst]] } {
      continue
    }
    set out [[[$iterm getInst] findITerm Y] getNet]
    if { $out eq "NULL" } {
      continue
    }
    set end [reorder_find_end $out]
    if { [llength $end] == 0 } {
      continue
    }
    if { [reorder_scan_only $out] } {
      return [list iterm $iterm]
    }
    return $end
  }
  return {}
}

# True when a net feeds only scan outputs, slice scan inputs and buffers that
# themselves feed only those.
proc reorder_scan_only {net} {
  foreach bterm [$net getBTerms] {
    if { ![string match {scan_out*} [$bterm getName]] } {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] && [string match {scan_in*} [[$iterm getMTerm] getName]] } {
      continue
    }
    if { ![reorder_is_buffer $inst] } {
      return 0
    }
    set out [[$inst findITerm Y] getNet]
    if { $out eq "NULL" || ![reorder_scan_only $out] } {
      return 0
    }
  }
  return 1
}

# The chain from a port's net: the net that the first scan input hangs on,
# the flops in order, and the pin that takes the last flop's output.
proc reorder_walk {net} {
  set flops {}
  set seen {}
  set si [reorder_find_si $net]
  if { $si eq "" } {
    return {}
  }
  set source [$si getNet]
  while { $si ne "" } {
    set inst [$si getInst]
    if { [dict exists $seen [$inst getName]] } {
      utl::error FLW 981 "Scan chain loops at [$inst getName]."
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 982 "Scan chain breaks at [$inst getName]."
    }
    set si [reorder_find_si $net]
  }
  set end [reorder_find_end $net]
  if { [llength $end] == 0 } {
    utl::error FLW 984 "Scan chain after [[lindex $flops end] getName] reaches no scan output."
  }
  return [list $source $flops $end]
}

proc reorder_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [$inst getBlock] "scan_leaf_[incr ::scan_leaf_nets]"]
    $iterm connect $net
  }
  return $net
}

# Chains never end on a synchronizer's first stage.
proc reorder_keep_synchronizer_inside {order} {
  set last [lindex $order end]
  if { [llength $order] > 1 && [string match *u_sync.first_q* [$last getName]] } {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  return $order
}

set ::scan_leaf_nets 0
set ::reorder_buffers {}
set steps 0
set chains_done 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set walk [reorder_walk [$bterm getNet]]
  if { [llength $walk] == 0 } {
    continue
  }
  lassign $walk source flops end
  lassign $end end_kind end_pin

  # Leaves and their flops.
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set items {}
  dict for {name members} $leaves {
    set sx 0
    set sy 0
    set flop_items {}
    foreach inst $members {
      lassign [reorder_center $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend flop_items [list $x $y $inst]
    }
    set n [llength $members]
    lappend items [list [expr {$sx / $n}] [expr {$sy / $n}] $flop_items]
  }
  set order {}
  foreach flop_items [reorder_serpentine $items $leaf_column] {
    lappend order {*}[reorder_serpentine $flop_items $flop_column]
  }
  set order [reorder_keep_synchronizer_inside $order]

  # Detach every scan input and the chain's end, then stitch again.
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set end_net [$end_pin getNet]
  $end_pin disconnect
  set net $source
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [reorder_output_net $inst]
  }
  $end_pin connect $net

  # A port's old net can keep other loads, as where a repair buffer drove
  # the port and a functional gate. Under the port's name it would stand for
  # the port in the written netlist, beside the port's new driver (run R21:
  # two drivers on scan_out[1], and eight memory inputs that differed from
  # the RTL), so it is renamed.
  if { $end_kind eq "bterm" && [$end_net getName] eq [$end_pin getName] } {
    $end_net rename "scan_end_[incr ::scan_leaf_nets]"
  }
  incr steps [expr {[dict size $leaves] - 1}]
  incr chains_done
}

# Buffers of the old chain that now drive nothing go, with their nets.
set removed 0
set changed 1
while { $changed } {
  set changed 0
  set kept {}
  foreach inst [lsort -unique $::reorder_buffers] {
    set out [[$inst findITerm Y] getNet]
    if { $out ne "NULL" && ([llength [$out getBTerms]] > 0 || [llength [$out getITerms]] > 1) } {
      lappend kept $inst
      continue
    }
    if { $out ne "NULL" } {
      odb::dbNet_destroy $out
    }
    set in [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if { $in ne "NULL" && [llength [$in getBTerms]] == 0 && [llength [$in getITerms]] == 0 } {
      odb::dbNet_destroy $in
    }
    incr removed
    set changed 1
  }
  set ::reorder_buffers $kept
}
utl::info FLW 983 "Scan chains reordered by clock leaf: $chains_done chains, $steps steps between leaves, $removed buffers removed."
