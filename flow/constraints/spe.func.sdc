# ----------------------------------------------------------------------------
# spe.func.sdc: top-level constraints in functional mode
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
# CLK_PERIOD in ps moves the core clock for the timing ECO.
set core_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1000.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set timebase_period 8000.0
create_clock -name tb_clk -period $timebase_period [get_ports tb_clk]
set_clock_uncertainty -setup [expr {0.03 * $timebase_period}] [get_clocks tb_clk]
set_clock_uncertainty -hold 8 [get_clocks tb_clk]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {evt_valid evt_data[*]}]

set outside [at_mean_arrival clk]

# ============================================================================
# Descriptor input from the parser
# ============================================================================
set din_ps [expr {0.40 * $core_period}]
set_input_delay {*}$outside -max $din_ps [get_ports {din_valid din_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {din_valid din_data[*]}]
set_output_delay {*}$outside -max $din_ps [get_ports din_ready]
set_output_delay {*}$outside -min 0 [get_ports din_ready]

# ============================================================================
# Descriptor output to the packet editor
# ============================================================================
set dout_ps [expr {0.45 * $core_period}]
set_input_delay {*}$outside -max $dout_ps [get_ports dout_ready]
set_input_delay {*}$outside -min 0 [get_ports dout_ready]
set_output_delay {*}$outside -max $dout_ps [get_ports {dout_valid dout_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dout_valid dout_data[*]}]

# ============================================================================
# Event output to the flow manager
# ============================================================================
set evt_ps [expr {0.50 * $core_period}]
set_input_delay {*}$outside -max $evt_ps [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set_output_delay {*}$outside -max $evt_ps [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*]}]

# ============================================================================
# Scan ports
# ============================================================================
# The scan ports are quiet in functional mode, and a chain starts and ends at
# its slice, up to 700 um along the spine from the edge pins, so they keep
# only 10% of the period outside.
set scan_ps [expr {0.10 * $core_period}]
# Chain 0 holds the timebase's tb_clk registers, so its two ports take
# their budgets from tb_clk's mean arrival and 10% of tb_clk's period; the
# other chains are clk's.
set timebase_outside [at_mean_arrival tb_clk]
set timebase_scan_ps [expr {0.10 * $timebase_period}]
set core_scan_in  [get_ports scan_en]
set core_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  switch -- [get_full_name $port] {
    {scan_in[0]} - {scan_out[0]} {}
    default { if {[string match scan_in* [get_full_name $port]]} { lappend core_scan_in $port } else { lappend core_scan_out $port } }
  }
}
set_input_delay {*}$outside -max $scan_ps $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_ps $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$timebase_outside -max $timebase_scan_ps [get_ports {scan_in[0]}]
set_input_delay {*}$timebase_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$timebase_outside -max $timebase_scan_ps [get_ports {scan_out[0]}]
set_output_delay {*}$timebase_outside -min 0 [get_ports {scan_out[0]}]

# ============================================================================
# Timebase into the core clock
# ============================================================================
# The Gray-coded count and the timebase-in-reset flag reach the core only
# through the first stage of their two-flop synchronizers. Bounding them to
# one core period keeps the skew between bits far below the timebase period,
# so the core never samples two Gray steps at once. The clocks are
# asynchronous, so hold is not checked there.
set timebase_sync [get_pins {u_time.u_sync.first_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tb_clk] -to $timebase_sync
set_false_path -hold -from [get_clocks tb_clk] -to $timebase_sync

# ============================================================================
# Raw resets
# ============================================================================
# Each reset pin is asynchronous to its clock and reaches only the first stage
# of its synchronizer, bounded to one core period. Hold is not checked there.
set core_reset_sync [get_pins {u_reset.u_sync.first_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# The timebase reset pin is asynchronous to tb_clk and reaches only the
# first stage of its own synchronizer. Hold is not checked there either.
set timebase_reset_sync [get_pins {u_timebase.u_reset.u_sync.first_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports tb_rst_n] -to $timebase_reset_sync
set_false_path -hold -from [get_ports tb_rst_n] -to $timebase_reset_sync
