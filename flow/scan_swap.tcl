# ----------------------------------------------------------------------------
# scan_swap.tcl: plain flops replaced by their scan twins
# ----------------------------------------------------------------------------
# scan_replace crashes on this kit, so each DFFHQNxN is rebuilt here as
# SDFHxN of the same Vt, under its own name. Both hold the inverted value
# on QN, so the function is kept with SE low. SI stays open until the chains
# are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if { $scan_enable eq "NULL" } {
  utl::error FLW 901 "Scan enable net $::env(SCAN_ENABLE_PORT) not found."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    utl::error FLW 902 "No scan twin for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    incr remaining
  }
}
if { $remaining > 0 } {
  utl::error FLW 903 "$remaining flops have no scan twin."
}
utl::info FLW 904 "Scan swap: $swapped flops replaced."
