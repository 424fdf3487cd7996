# ----------------------------------------------------------------------------
# synth.tcl: synthesis with clock gates and scan-ready flops
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/synth_preamble.tcl

set top $::env(DESIGN_NAME)
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# ============================================================================
# Coarse synthesis
# ============================================================================
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $top -run :fine {*}$synth_args

# ============================================================================
# Clock gates on register enables
# ============================================================================
# Registers whose reset overrides the enable are left ungated by clockgate,
# so resets still act with the enable low.
set gate_cell $::env(CLOCK_GATE_CELL)
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# ============================================================================
# Fine synthesis
# ============================================================================
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ============================================================================
# Flops and logic
# ============================================================================
# The flop library is LVT alone, and DFFHQx4 is barred, so every flop maps to
# DFFHQN, which has the scan twin SDFH.
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# ABC's area recovery lets every cone of a module grow to the module's longest
# path, which in one flat module turns adders into carry chains. Instances and
# modules that the RTL marks keep_hierarchy are therefore mapped on their own,
# and are flattened only once mapped.
abc {*}$abc_args
setattr -unset keep_hierarchy
setattr -mod -unset keep_hierarchy
flatten

# Yosys leaves the new gates' SE open. It is joined to scan enable, so that
# every flop behind a gate shifts.
yosys cd $top
set gates [tee -q -s result.string select -list t:$gate_cell]
foreach gate [split [string trim $gates] "\n"] {
  if { $gate eq "" } {
    continue
  }
  connect -port [lindex [split $gate /] end] SE $::env(SCAN_ENABLE_PORT)
}
yosys cd ..
puts "Clock gates inserted: [llength [split [string trim $gates] "\n"]]"

# ============================================================================
# Netlist
# ============================================================================
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
