# ----------------------------------------------------------------------------
# strap_fill.tcl: plain fillers under the strap keep-outs
# ----------------------------------------------------------------------------
# The keep-outs of strap_keepout.tcl are hard blockages, which the filler
# placement leaves empty, so every row's n-well broke at each keep-out and
# the piece between two keep-outs reached no tap (run R40: 139 n-wells).
# Before the stock fill, the free sites under each keep-out get plain
# FILLER cells, which carry the rails and the n-well and draw no other M1
# beneath the pair's via stacks, and the keep-outs are removed.
set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set filler_wide   [$db findMaster FILLER_ASAP7_75t_L]
set filler_narrow [$db findMaster FILLERxp5_ASAP7_75t_L]
if { $filler_wide eq "NULL" || $filler_narrow eq "NULL" } {
  utl::error FLW 990 "Strap fill: no FILLER_ASAP7_75t_L or FILLERxp5_ASAP7_75t_L."
}

# ============================================================================
# Keep-outs
# ============================================================================
set columns {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  if { [$box yMin] > [$core yMin] || [$box yMax] < [$core yMax] } {
    continue
  }
  lappend columns [list [$box xMin] [$box xMax]]
}
if { [llength $columns] == 0 } {
  utl::info FLW 991 "Strap fill: no keep-out spans the core."
  return
}

# ============================================================================
# Cells in the keep-outs
# ============================================================================
set occupied {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach column $columns {
    lassign $column low high
    if { [$box xMin] < $high && [$box xMax] > $low } {
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }
}

proc strap_fill_free { boxes low bottom high top } {
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    if { $xmin < $high && $xmax > $low && $ymin < $top && $ymax > $bottom } {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Fillers
# ============================================================================
set wide_sites 2
set placed 0
set filled_rows 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set bottom [$row_box yMin]
  set top [$row_box yMax]
  set row_placed 0
  foreach column $columns {
    lassign $column low high
    set low  [expr {max($low, [$row_box xMin])}]
    set high [expr {min($high, [$row_box xMax])}]
    if { $low >= $high } {
      continue
    }
    set first [expr {($low - $origin) / $site_width}]
    set last  [expr {($high - $origin + $site_width - 1) / $site_width}]
    set site $first
    while { $site < $last } {
      set x [expr {$origin + $site * $site_width}]
      set wide_end [expr {$x + $wide_sites * $site_width}]
      if { $site + $wide_sites <= $last && [strap_fill_free $occupied $x $bottom $wide_end $top] } {
        set master $filler_wide
        set width $wide_sites
      } elseif { [strap_fill_free $occupied $x $bottom [expr {$x + $site_width}] $top] } {
        set master $filler_narrow
        set width 1
      } else {
        incr site
        continue
      }
      set inst [odb::dbInst_create $block $master "STRAP_FILL_[incr placed]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $bottom
      $inst setPlacementStatus PLACED
      lappend occupied [list $x $bottom [expr {$x + $width * $site_width}] $top]
      set row_placed 1
      incr site $width
    }
  }
  if { $row_placed } {
    incr filled_rows
  }
}

foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    if { [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax] } {
      odb::dbBlockage_destroy $blockage
    }
  }
}
utl::info FLW 992 "Strap fill: [llength $columns] keep-outs, $placed fillers in $filled_rows rows, keep-outs removed."
