# ----------------------------------------------------------------------------
# spe_slice.func.sdc: slice constraints in functional mode
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ============================================================================
# Core clock
# ============================================================================
# CLK_PERIOD in ps moves the clock for the timing ECO.
set core_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1000.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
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
# Scan enable is low in functional mode. The SI pins keep their hold checks,
# so the flow repairs the shift paths with these constraints too.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# ============================================================================
# Requests, inserts, responses and events
# ============================================================================
# Every slice port is registered on both sides of the spine wire. The
# specification splits the period as 55% outside the slice and 45% inside,
# which covers the longest spine run and the event wire to the east end.
set outside_ps [expr {0.55 * $core_period}]
set inputs  [get_ports {rst_n wake req_* ins_* sev_ready scan_en scan_in[*]}]
set outputs [get_ports {rsp_* sev_valid sev_data[*] scan_out[*]}]
set_input_delay  {*}$outside -max $outside_ps $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $outside_ps $outputs
set_output_delay {*}$outside -min 0 $outputs
