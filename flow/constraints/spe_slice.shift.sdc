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
# Scan enable is held high for the whole of the shift.
set_case_analysis 1 [get_ports scan_en]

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
