# ----------------------------------------------------------------------------
# clock_spacing.tcl: room around clock gates and tree buffers
# ----------------------------------------------------------------------------
# Each entry of the insert and write queues has its own clock gate, and the
# placer stacks a queue's 24 gates in one spot, where the tree builder then
# puts each gated branch's root buffer: 85 of the 88 overflow markers of a
# global route of run R25's tree lay at x = 44 to 56 um, beside 24 gates and
# 15 root buffers within 6 um. The legalizer after the tree keeps two sites
# free on each side of every clock gate and tree buffer.
# The tree builder's buffers (CTS_BUFFERS in the Makefile) are the LVT
# ones, which repair does not use.
set clock_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern {ICGx* BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
      if { [string match $pattern [$master getName]] } {
        lappend clock_cells [$master getName]
      }
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
if { ![llength $clock_cells] } {
  utl::error FLW 951 "Clock spacing: no clock gate or tree buffer cells."
}
set_placement_padding -masters $clock_cells -left 2 -right 2
utl::info FLW 952 "Clock spacing: two sites each side of [llength $clock_cells] masters."
