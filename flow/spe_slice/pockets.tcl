# ----------------------------------------------------------------------------
# pockets.tcl: bank pockets of the slice's macro row, before global placement
# ----------------------------------------------------------------------------
# Each bank's key memory (MY, pins east) and state memory (R0, pins west) face
# a channel, and below the shorter state memory the channel widens up to the
# next bank's key memory. That pocket opens only downwards: the memories block
# M1 to M4 and M5 runs vertically, so nothing crosses a memory inside the
# slice's layers. The global placer does not know this, and it filled the
# pockets with logic that talks to the next pocket across a memory, and put a
# bank's read registers in another bank's pocket (run R09). Two measures:
#
# - soft blockages over each pocket above a strip at its foot, which keep
#   logic out of the global placement there and still let the legalizer and
#   the repair put buffers in it;
# - the bank's read registers and read clock gate placed beside their
#   memories' read pins and held (FIRM) during global placement, so that the
#   placer pulls the compare logic towards the right pocket. They are
#   released after global placement, in place_release.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.270 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

# ============================================================================
# Memories by bank
# ============================================================================
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {banks\\?\[([0-9]+)\\?\]} [$inst getName] -> bank] } {
    utl::error FLW 931 "Memory [$inst getName] belongs to no bank."
  }
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set ::pocket_key($bank) $inst }
    fakeram7_256x32 { set ::pocket_state($bank) $inst }
  }
}
set banks [lsort -integer [array names ::pocket_key]]
if { [llength $banks] != 4 || [lsort -integer [array names ::pocket_state]] ne $banks } {
  utl::error FLW 932 "Expected a key and a state memory in each of four banks."
}

# ============================================================================
# Soft blockages over the pockets
# ============================================================================
# Only a strip of 10 um at each pocket's foot stays open to the
# global placer; the rest of the pocket, up to the next bank's key memory, is
# left to the read registers, the feed and repair buffers and the routes.
set pocket_open [expr {round(10.0 * $dbu)}]
set blockages 0
foreach bank $banks {
  set key_box [$::pocket_key($bank) getBBox]
  set state_box [$::pocket_state($bank) getBBox]
  set next [expr {$bank + 1}]
  if { [info exists ::pocket_key($next)] } {
    set right [[$::pocket_key($next) getBBox] xMin]
  } else {
    set right [$core xMax]
  }
  set bottom [expr {[$key_box yMin] + $pocket_open}]
  set boxes [list [list [$key_box xMax] $bottom [$state_box xMin] [$core yMax]]]
  if { $bottom < [$state_box yMin] } {
    lappend boxes [list [$state_box xMin] $bottom $right [$state_box yMin]]
  }
  foreach box $boxes {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    incr blockages
  }
}
utl::info FLW 933 "Soft blockages: $blockages over the bank pockets."

# ============================================================================
# Read registers beside the read pins
# ============================================================================
# The bank's entry register holds the key memory's word above the state
# word's stored bits. With S stored state bits, bit b >= S comes from the key
# memory's rd_out[b - S] and bit b < S from the state memory's
# rd_out[b + 32 - S]. Registers alternate between two columns so that
# neighbours in y don't overlap; the legalizer settles the rest.
proc snap_to {value origin step} {
  return [expr {(($value - $origin) / $step) * $step + $origin}]
}

set entry_bits 0
foreach inst [$block getInsts] {
  if { [regexp {^banks\\?\[0\\?\]\.bank\..*entry\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] } {
    set entry_bits [expr {max($entry_bits, $bit + 1)}]
  }
}
set state_bits [expr {$entry_bits - 128}]
if { $state_bits < 1 || $state_bits > 32 } {
  utl::error FLW 949 "Bank entry register of $entry_bits bits, expected the key memory's 128 and some state bits."
}

set held 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {^banks\\?\[([0-9]+)\\?\]\.bank\.(.*)$} [$inst getName] -> bank rest] } {
    continue
  }
  set key_box [$::pocket_key($bank) getBBox]
  set state_box [$::pocket_state($bank) getBBox]
  set width [[$inst getMaster] getWidth]
  if { [regexp {entry\\?\[([0-9]+)\\?\]} $rest -> bit] } {
    set column [expr {($bit % 2) * round(1.6 * $dbu)}]
    if { $bit >= $state_bits } {
      set pin [$::pocket_key($bank) findITerm "rd_out\[[expr {$bit - $state_bits}]\]"]
      set x [expr {[$key_box xMax] + round(0.4 * $dbu) + $column}]
    } else {
      set pin [$::pocket_state($bank) findITerm "rd_out\[[expr {$bit + 32 - $state_bits}]\]"]
      set x [expr {[$state_box xMin] - round(0.4 * $dbu) - $width - $column}]
    }
    if { $pin eq "NULL" } {
      utl::error FLW 934 "No read pin for [$inst getName]."
    }
    set pin_box [$pin getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    set x [expr {([$key_box xMax] + [$state_box xMin]) / 2}]
    set y [expr {[$key_box yMin] + round(1.0 * $dbu)}]
  }
  set x [snap_to $x [$core xMin] $site_width]
  set y [snap_to $y [$core yMin] $row_height]
  $inst setOrient [expr {((($y - [$core yMin]) / $row_height) % 2) ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr held
}
if { $held == 0 } {
  utl::error FLW 935 "No bank read registers found."
}
utl::info FLW 936 "Held $held bank cells beside their memories' read pins."

# ============================================================================
# Supply pairs beside tap columns
# ============================================================================
source [file join [file dirname [info script]] strap_keepout.tcl]
