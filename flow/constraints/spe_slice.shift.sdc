# ----------------------------------------------------------------------------
# spe_slice.shift.sdc: slice constraints in scan shift mode
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ============================================================================
# Shift clock
# ============================================================================
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================================
# Mode
# ============================================================================
# Scan enable is high for the whole of the shift. The case is held on the
# scan flops' SE pins and not at the port, because the port also drives SE of
# every clock gate, and OpenSTA passes no clock edge through a gate whose SE
# is constant. Every register behind a gate would then be left untimed. The
# gates' SE stays free, and the port's paths to it are timed like any input.
# Flops are the registers with a D pin, and scan flops those with an SE pin
# as well. The memories count as registers but have neither. The synthesized
# netlist has no scan flop, since the flow swaps each flop for its scan twin
# once the floorplan stands, so there the port reaches only the gates and
# nothing is held. A netlist with scan flops and plain flops together stops
# the read.
set registers [all_registers -edge_triggered -cells]
set flop_inputs [get_pins -of_objects $registers -filter "lib_pin_name == D"]
set scan_enables [get_pins -of_objects $registers -filter "lib_pin_name == SE"]
set plain_flops [expr {[llength $flop_inputs] - [llength $scan_enables]}]
if { [llength $scan_enables] == 0 } {
  puts "shift constraints: no scan flop in the netlist, scan enable left free"
} elseif { $plain_flops == 0 } {
  # Every flop shifts, so the SE pin of each is held high.
  set_case_analysis 1 $scan_enables
} else {
  error "shift constraints: $plain_flops of [llength $flop_inputs] flops are no scan flops"
}

# ============================================================================
# Port environment
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# ============================================================================
# Scan chains and functional ports
# ============================================================================
# The chains run through the top's registers on the spine, and the functional
# ports are held by the top's shifting registers. Both keep the functional
# split of 55% of the period outside.
set outside_ps [expr {0.55 * $shift_period}]
set inputs  [get_ports {rst_n wake req_* ins_* sev_ready scan_en scan_in[*]}]
set outputs [get_ports {rsp_* sev_valid sev_data[*] scan_out[*]}]
set_input_delay  {*}$outside -max $outside_ps $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $outside_ps $outputs
set_output_delay {*}$outside -min 0 $outputs
