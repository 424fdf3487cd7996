# ----------------------------------------------------------------------------
# abstract.tcl: top LEF and timing view for one corner
# ----------------------------------------------------------------------------
# A session loads one corner (VIEW_CORNER) only, the slices' view of that
# corner among its Liberty files. With several loaded, the fast view takes
# the slow clock-to-output and hides hold misses in the chip. The view is
# written without derates, loads or drivers, which the model would otherwise
# count into every arc; the chip applies its own.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Clocks
set core_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1000.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name tb_clk -period 8000.0 [get_ports tb_clk]
set_propagated_clock [all_clocks]

# Routed parasitics
if { ![file exists $::env(VIEW_SPEF)] } {
  utl::error FLW 996 "No parasitics for the view: $::env(VIEW_SPEF)."
}
read_spef $::env(VIEW_SPEF)

# Views
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name spe_$corner $::env(VIEW_DIR)/spe_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/spe.lef
}
