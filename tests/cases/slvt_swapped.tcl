# ----------------------------------------------------------------------------
# slvt_swapped.tcl: logic cells swapped to SLVT past the cap
# ----------------------------------------------------------------------------
# Sourced by check_slvt.tcl through CHECK_EDIT. LVT and RVT logic cells take
# their SLVT twins until SLVT holds 33% of the logic cells, one point over
# the cap, so the check must fail on the share.
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  } else {
    lappend cells $inst
  }
}

set wanted [expr {int(ceil(0.33 * ($slvt + [llength $cells]))) - $slvt}]
set swapped 0
foreach inst $cells {
  if { $swapped >= $wanted } {
    break
  }
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_SL} name
  set twin [$db findMaster $name]
  if { $twin ne "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
puts "slvt_swapped: $swapped cells swapped to SLVT"
