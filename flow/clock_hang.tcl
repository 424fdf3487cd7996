# ----------------------------------------------------------------------------
# clock_hang.tcl: SRAM clock pins taken off before the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops around them and costs hold buffers on every address pin.
# Their clock pins are cut here and hung on the register tree afterwards, by
# clock_repair.tcl, on the leaf net nearest to each pin.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    utl::error FLW 981 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 982 "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]."
