# ----------------------------------------------------------------------------
# clock_trunk.tcl: clock trunk along the spine ahead of the tree builder
# ----------------------------------------------------------------------------
# The tree builder alone gave the top's registers a spread of 132 ps at the
# tree stage and 259 ps once routed (run R19). The spine is a strip 700 um
# long whose register density varies sixfold, and the builder's H-tree
# over it gave each of its last branch buffers between 1 and 31 leaf
# buffers. Here a symmetric binary trunk runs from the die centre to equal
# bands along the spine, with a tap in each band for the registers of each
# clock net (the ungated one and each gate's), and the builder grows only
# the compact trees below the taps. The slices get a trunk of their own to
# their columns. clock_taps.tcl evens the taps out once the trees stand.

# The flow sources this hook inside a procedure, so the procedures below
# share these names as globals.
global block dbu trunk_cell tap_cell trunk_span core_left spine_y bands pitch band_x tap_nets
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The builder skips a net whose driver is one of its own buffers (CTS-0105),
# so the taps use a cell outside its list.
set trunk_cell BUFx12f_ASAP7_75t_L
set tap_cell   BUFx16f_ASAP7_75t_L

# Repeaters at most 46 um apart, the builder's own spacing on this spine.
set trunk_span 46.0

set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set centre_x   [expr {($core_left + $core_right) / 2.0}]
set spine_y    [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set levels [expr {int(ceil(log(($core_right - $core_left) / $trunk_span) / log(2)))}]
set bands  [expr {1 << $levels}]
set pitch  [expr {($core_right - $core_left) / $bands}]
set band_x {}
for { set band 0 } { $band < $bands } { incr band } {
  lappend band_x [expr {$core_left + ($band + 0.5) * $pitch}]
}

# ============================================================================
# Helpers
# ============================================================================
proc trunk_centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

proc trunk_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# insert_buffer appends a number to the names that it is given, so the new
# buffer is found as the driver of its first load.
proc trunk_insert {loads x name cell} {
  insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $::spine_y] \
    -buffer_name $name -net_name "${name}net_"
  set load [sta::sta_to_db_pin [lindex $loads 0]]
  foreach iterm [[$load getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 941 "No driver after inserting $name."
}

# Repeaters ahead of a buffer at x, back towards from_x.
proc trunk_repeat {name x from_x prefix} {
  set steps [expr {int(ceil(abs($x - $from_x) / $::trunk_span - 1e-6)) - 1}]
  for { set step 1 } { $step <= $steps } { incr step } {
    set at [expr {$x + ($from_x - $x) * double($step) / ($steps + 1)}]
    set name [trunk_insert [list [sta::find_pin "$name/A"]] $at "${prefix}_repeater_" $::trunk_cell]
  }
  return $name
}

# Node over the slots low to high-1, fed from from_x. Slot positions are
# fixed, so that paths to every slot have the same length whether or not
# other slots hold a tap.
proc trunk_node {slots taps low high from_x prefix} {
  set members {}
  for { set slot $low } { $slot < $high } { incr slot } {
    if { [dict exists $taps $slot] } {
      lappend members [dict get $taps $slot]
    }
  }
  if { [llength $members] == 0 } {
    return
  }
  set x [expr {([lindex $slots $low] + [lindex $slots [expr {$high - 1}]]) / 2.0}]
  if { $high - $low == 1 } {
    trunk_repeat [lindex $members 0] $x $from_x $prefix
    return
  }
  set loads [lmap member $members {sta::find_pin "$member/A"}]
  set name [trunk_insert $loads $x "${prefix}_node_" $::trunk_cell]
  trunk_repeat $name $x $from_x $prefix
  set middle [expr {($low + $high) / 2}]
  trunk_node $slots $taps $low $middle $x $prefix
  trunk_node $slots $taps $middle $high $x $prefix
}

# Registers of one clock net to band taps, and the trunk to them from from_x:
# over every band, or with compact over the bands that hold taps only.
proc trunk_registers {net from_x prefix {compact 0}} {
  set by_band {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![string match SDF* $master] && ![string match DFF* $master] } {
      continue
    }
    set band [expr {int(([trunk_centre_x $inst] - $::core_left) / $::pitch)}]
    set band [expr {min($::bands - 1, max(0, $band))}]
    dict lappend by_band $band [trunk_pin $iterm]
  }
  set taps {}
  foreach band [lsort -integer [dict keys $by_band]] {
    set name [trunk_insert [dict get $by_band $band] [lindex $::band_x $band] "${prefix}_tap_${band}_" $::tap_cell]
    dict set taps $band $name
    lappend ::tap_nets [[[[$::block findInst $name] findITerm Y] getNet] getName]
  }
  set low 0
  set high $::bands
  if { $compact && [dict size $taps] } {
    set used [lsort -integer [dict keys $taps]]
    set low [lindex $used 0]
    set high [expr {[lindex $used end] + 1}]
  }
  trunk_node $::band_x $taps $low $high $from_x $prefix
  return [dict size $taps]
}

# ============================================================================
# Register trunks
# ============================================================================
set port     [$block findBTerm clk]
set port_net [$port getNet]
set box      [$port getBBox]
set port_x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

set slice_pins {}
set gates {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lappend slice_pins $iterm
  } elseif { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

# ============================================================================
# Enable register of the root gates
# ============================================================================
# The root gates take their clock from the trunk root, about 650 ps before
# the registers' clock arrives, so their enables have about a third of the
# period from a register's clock pin. The acceptance copy (spe_accept_copy)
# drives only those enables and goes beside the gates here, before its
# clock is built, with the inverters and buffers between it and the gates'
# enable logic; the detailed placement after the tree legalizes them. The
# placer had left the copy beside the intake's registers, 93 um west of the
# gates; the intake's own register, 215 um away in run R31, gave -106.9 ps at
# sign-off. In run R33 only the register moved: its inverter and the
# placement's buffer after it stayed 93 um west, the routed stage added
# three buffers on the way there and back, and the delay line's gate enable
# read -10.7 ps in the flow's extracted session.
proc trunk_cone {net x y depth} {
  set moved {}
  if { $net eq "NULL" || $depth > 8 } {
    return $moved
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    $inst setLocation $x $y
    lappend moved [$inst getName]
    lappend moved {*}[trunk_cone [[$inst findITerm Y] getNet] $x $y [expr {$depth + 1}]]
  }
  return $moved
}

if { [llength $gates] } {
  set gate_x 0.0
  set gate_y 0.0
  foreach gate $gates {
    set gbox [$gate getBBox]
    set gate_x [expr {$gate_x + ([$gbox xMin] + [$gbox xMax]) / 2.0 / [llength $gates]}]
    set gate_y [expr {$gate_y + ([$gbox yMin] + [$gbox yMax]) / 2.0 / [llength $gates]}]
  }
  set copies {}
  foreach inst [$block getInsts] {
    if { [string match u_accept_copy.* [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend copies $inst
    }
  }
  if { [llength $copies] != 1 } {
    utl::error FLW 938 "Expected one acceptance copy register, found [llength $copies]."
  }
  set copy [lindex $copies 0]
  $copy setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
  set cone {}
  foreach iterm [$copy getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend cone {*}[trunk_cone [$iterm getNet] [expr {int($gate_x)}] [expr {int($gate_y)}] 1]
    }
  }
  utl::info FLW 939 [format "Clock trunk: acceptance copy and %d buffers and inverters after it moved beside the root gates at (%.1f, %.1f) um: %s." \
    [llength $cone] [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}] [join $cone {, }]]
}

set tap_nets {}
set count [trunk_registers $port_net $centre_x clock_trunk]
utl::info FLW 942 [format "Clock trunk: %d bands of %.1f um, %d with ungated registers." $bands $pitch $count]

# Each gate's registers get a trunk of their own from the centre, which the
# gate's output reaches back along the spine.
foreach gate $gates {
  set prefix "clock_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
  set gate_x [trunk_centre_x $gate]
  set count [trunk_registers [[$gate findITerm GCLK] getNet] $gate_x $prefix]
  set first [sta::find_pin "[$gate getName]/CLK"]
  set feed [trunk_insert [list $first] $gate_x "${prefix}_feed_" $trunk_cell]
  trunk_repeat $feed $gate_x $centre_x "${prefix}_feed"
  utl::info FLW 943 "Clock trunk: [$gate getName] feeds $count bands."
}

# ============================================================================
# Slice trunk
# ============================================================================
# One tap for each column of slices, north and south, on the slices' own
# binary trunk from the centre.
set by_column {}
foreach iterm $slice_pins {
  dict lappend by_column [format %.3f [trunk_centre_x [$iterm getInst]]] [trunk_pin $iterm]
}
set columns [lsort -real [dict keys $by_column]]
set taps {}
set slot 0
foreach column $columns {
  dict set taps $slot [trunk_insert [dict get $by_column $column] $column "clock_slices_tap_${slot}_" $trunk_cell]
  incr slot
}
trunk_node $columns $taps 0 [llength $columns] $centre_x clock_slices

# ============================================================================
# Root
# ============================================================================
# Every trunk starts at the die centre, which the port on the west edge
# reaches through repeaters.
set loads {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads [trunk_pin $iterm]
  }
}
set root [trunk_insert $loads $centre_x clock_trunk_root_ $trunk_cell]
trunk_repeat $root $centre_x $port_x clock_trunk_root

# ============================================================================
# Timebase trunk
# ============================================================================
# The builder gave tb_clk's registers (the timebase's count, Gray and reset
# registers, 69 of them over 378 um of the spine) no leaf buffer: in run R33
# their average sink wire was 583.5 um, and sign-off read a clock slew of
# 147.7 ps at TT at 40 of their pins against 60 ps. They get band taps as the
# core's registers do, on a binary trunk over the bands that they occupy,
# fed from the port on the west edge. The names start with tb_trunk, so that
# clock_taps.tcl, which delays the clk taps, leaves them alone.
set tb_port [$block findBTerm tb_clk]
set tb_box  [$tb_port getBBox]
set tb_x    [expr {([$tb_box xMin] + [$tb_box xMax]) / 2.0 / $dbu}]
set count [trunk_registers [$tb_port getNet] $tb_x tb_trunk 1]
utl::info FLW 940 "Clock trunk: tb_clk feeds $count bands."

# ============================================================================
# Tree builder
# ============================================================================
# The builder grows trees only below the taps. The flow reads CTS_ARGS
# after this hook, and the tap names exist only now.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets}"
utl::info FLW 944 "Clock trunk: [llength $tap_nets] nets for the tree builder."
