# Failing case of scripts/sdc_exceptions.tcl: constraints as the flow wrote
# them after the scan swap of run R30's top, when the exceptions had lost
# their endpoints. The first exception keeps its -to; the other two have
# none and must fail the check.
create_clock -name tb_clk -period 8000.0000 [get_ports {tb_clk}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}]\
    -to [get_pins {u_reset.u_sync.first_q$_DFF_P_/D}] 1000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {tb_clk}] 1000.0000
set_false_path -hold\
    -from [get_clocks {tb_clk}]
