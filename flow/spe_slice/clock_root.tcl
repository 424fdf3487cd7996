# ----------------------------------------------------------------------------
# clock_root.tcl: slice clock root cells below the memories
# ----------------------------------------------------------------------------
# The rows between the memories end at the memories' halos, and a row's M1
# rails beyond its last M5 supply pair are fed from one side only. The
# tree's trunk (its root buffers, the root clock gate and the root of the
# gated tree) carries the switching current of the whole slice clock, and
# the builder set it at the middle of the sinks' extent, at the east end of
# such a row: run R45's sign-off found its static drop peak there (0.771%
# VDD, 1.018% VSS at clkbuf_0_clk). Each trunk cell above the memories'
# lower edge moves straight south into the band below them, whose rows run
# the whole core width; the detailed placement at the end of the stage
# legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_margin 4.0

set memory_bottom ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set y [[$inst getBBox] yMin]
    if { $memory_bottom eq "" || $y < $memory_bottom } {
      set memory_bottom $y
    }
  }
}
if { $memory_bottom eq "" } {
  utl::error FLW 965 "Clock root: no memories."
}

# Root cells: the buffers from the clk port to the root clock gate, up to
# where the tree fans out, the gate, and the buffers that its output drives,
# where the gated tree begins.
proc clock_root_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
proc clock_root_output {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

set trunk {}
set gates {}
set nets [list [[$block findBTerm clk] getNet]]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    set loads [clock_root_loads $net]
    if { [llength $loads] > 2 } {
      continue
    }
    foreach inst $loads {
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        lappend trunk $inst
        lappend gates $inst
      } elseif { [string match BUF* $master] } {
        lappend trunk $inst
        set output [clock_root_output $inst]
        if { $output ne "" } {
          lappend next $output
        }
      }
    }
  }
  set nets $next
}
foreach gate $gates {
  set output [clock_root_output $gate]
  if { $output eq "" } {
    continue
  }
  foreach inst [clock_root_loads $output] {
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend trunk $inst
    }
  }
}

set moved 0
set limit [expr {$memory_bottom - round($trunk_margin * $dbu)}]
foreach inst $trunk {
  set box [$inst getBBox]
  if { [$box yMax] <= $limit } {
    continue
  }
  set height [expr {[$box yMax] - [$box yMin]}]
  $inst setLocation [$box xMin] [expr {$limit - $height}]
  incr moved
  utl::info FLW 966 [format "Clock root: %s to (%.2f, %.2f)." [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {($limit - $height) / double($dbu)}]]
}
utl::info FLW 967 "Clock root: [llength $trunk] cells, $moved moved below the memories."
