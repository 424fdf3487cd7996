# ----------------------------------------------------------------------------
# abstract.tcl: slice LEF and timing view for one corner
# ----------------------------------------------------------------------------
# A session loads one corner (VIEW_CORNER) only. With both loaded, the fast
# view takes the slow clock-to-output and hides hold misses at the top. The
# view is written without derates, loads or a driver on the clock, which the
# model would otherwise count into every arc; the top applies its own.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(LAYER_PARASITICS_FILE)

set core_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1000.0}]
create_clock -name clk -period $core_period [get_ports clk]
if { [info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE) } {
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)] } {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name spe_slice_$corner $::env(VIEW_DIR)/spe_slice_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/spe_slice.lef
}
