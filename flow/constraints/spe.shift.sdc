# ----------------------------------------------------------------------------
# spe.shift.sdc: top-level constraints in scan shift mode
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
# Both clocks shift at 100 MHz and stay asynchronous to each other.
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name tb_clk -period $shift_period [get_ports tb_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks tb_clk]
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
# Scan enable is high for the whole of the shift. The case is held on the
# scan flops' SE pins and not at the port, because the port also drives SE of
# every clock gate, and OpenSTA passes no clock edge through a gate whose SE
# is constant. Every register behind a gate would then be left untimed. The
# gates' SE stays free, and the port's paths to it are timed like any input.
# Flops are the registers with a D pin, and scan flops those with an SE pin
# as well. The synthesized netlist has no scan flop, since the flow swaps each
# flop for its scan twin once the floorplan stands, so there the port reaches
# only the gates and nothing is held. A netlist with scan flops and plain
# flops together stops the read.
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {evt_valid evt_data[*]}]

set outside [at_mean_arrival clk]

# ============================================================================
# Descriptor input from the parser
# ============================================================================
# The functional ports keep their shares of the shift period.
set din_ps [expr {0.40 * $shift_period}]
set_input_delay {*}$outside -max $din_ps [get_ports {din_valid din_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {din_valid din_data[*]}]
set_output_delay {*}$outside -max $din_ps [get_ports din_ready]
set_output_delay {*}$outside -min 0 [get_ports din_ready]

# ============================================================================
# Descriptor output to the packet editor
# ============================================================================
set dout_ps [expr {0.45 * $shift_period}]
set_input_delay {*}$outside -max $dout_ps [get_ports dout_ready]
set_input_delay {*}$outside -min 0 [get_ports dout_ready]
set_output_delay {*}$outside -max $dout_ps [get_ports {dout_valid dout_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dout_valid dout_data[*]}]

# ============================================================================
# Event output to the flow manager
# ============================================================================
set evt_ps [expr {0.50 * $shift_period}]
set_input_delay {*}$outside -max $evt_ps [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set_output_delay {*}$outside -max $evt_ps [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*]}]

# ============================================================================
# Scan ports
# ============================================================================
set scan_ps [expr {0.50 * $shift_period}]
# Chain 0 holds the timebase's tb_clk registers, so its two ports take
# their budgets from tb_clk's mean arrival; the other chains are clk's.
set timebase_outside [at_mean_arrival tb_clk]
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
set_input_delay {*}$timebase_outside -max $scan_ps [get_ports {scan_in[0]}]
set_input_delay {*}$timebase_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$timebase_outside -max $scan_ps [get_ports {scan_out[0]}]
set_output_delay {*}$timebase_outside -min 0 [get_ports {scan_out[0]}]

# ============================================================================
# Timebase into the core clock
# ============================================================================
# The Gray-coded count and the timebase-in-reset flag reach the core only
# through the first stage of their two-flop synchronizers. Bounding them to
# one functional core period (1000 ps), as in functional mode, keeps the skew
# between bits far below the timebase period, so the core never samples two
# Gray steps at once. The clocks are asynchronous, so hold is not checked
# there.
set timebase_sync [get_pins {u_time.u_sync.first_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tb_clk] -to $timebase_sync
set_false_path -hold -from [get_clocks tb_clk] -to $timebase_sync

# ============================================================================
# Raw resets
# ============================================================================
# Each reset pin is asynchronous to its clock and reaches only the first stage
# of its synchronizer, bounded to one functional core period (1000 ps). Hold
# is not checked there.
set core_reset_sync [get_pins {u_reset.u_sync.first_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# The timebase reset pin is asynchronous to tb_clk and reaches only the
# first stage of its own synchronizer. Hold is not checked there either.
set timebase_reset_sync [get_pins {u_timebase.u_reset.u_sync.first_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports tb_rst_n] -to $timebase_reset_sync
set_false_path -hold -from [get_ports tb_rst_n] -to $timebase_reset_sync
