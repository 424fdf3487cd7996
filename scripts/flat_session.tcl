# ----------------------------------------------------------------------------
# flat_session.tcl: top and slices linked flat in one corner
# ----------------------------------------------------------------------------
# Sourced by the flat checks in sta. FLAT_CORNER is slow, fast or typical.
set sta_silence 1
set flat_corner $::env(FLAT_CORNER)

# ============================================================================
# Libraries of the corner
# ============================================================================
# The versions are those that the platform names. The SRAMs have a typical
# view only, which the constraints derate.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF typical TT} $flat_corner]
set versions {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group version} $versions {
    set file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib*]
    if { [llength $file] != 1 } {
      error "no $group $vt library at $process"
    }
    read_liberty [lindex $file 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# ============================================================================
# Netlists
# ============================================================================
# No Liberty view of spe_slice is read, so its instances link to the slice's
# own netlist (6_final.v of each level).
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design spe

set flat_slices [get_cells -filter "ref_name == spe_slice" *]
if { [llength $flat_slices] == 0 } {
  error "no spe_slice instance in $::env(FLAT_TOP_NETLIST)"
}

# ============================================================================
# Parasitics and constraints
# ============================================================================
# The constraints place the port budgets at the registers' mean clock
# arrival, which needs the tree's wires, so the parasitics (6_final.spef of
# each level, the slice's under every instance) come first. The loads that
# the constraints set are timed right only once the parasitics are read
# again.
proc read_flat_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $::flat_slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}

read_flat_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_flat_parasitics

puts [format "FLAT %-14s %s" corner "$flat_corner ($process libraries)"]
puts [format "FLAT %-14s %s" top $::env(FLAT_TOP_NETLIST)]
puts [format "FLAT %-14s %s, under %d instances" slice $::env(FLAT_SLICE_NETLIST) [llength $flat_slices]]
puts [format "FLAT %-14s %s and %s" parasitics $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)]

# Pins that the parasitics leave out, on a net with a load, are timed with
# too little wire. The tree builder's dummy loads and unused SRAM outputs
# drive nothing and are not counted. An instance that shares its name with a
# net breaks that net's parasitics, because its nodes (NET:N) read as pins.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] \n]
set flat_unannotated {}
foreach line $lines {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  set net [expr {$pin eq "" ? "NULL" : [get_nets -quiet -of_objects $pin]}]
  if { $net in {"" NULL} } {
    continue
  }
  if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
       [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] } {
    lappend flat_unannotated $name
  }
}
puts [format "FLAT %-14s %d pins on loaded nets without parasitics%s" parasitic_gaps [llength $flat_unannotated] \
        [expr {[llength $flat_unannotated] ? ", first [lindex $flat_unannotated 0]" : ""}]]
puts [format "FLAT %-14s %s" constraints $::env(FLAT_SDC)]
