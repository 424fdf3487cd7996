# SYN-proxy engine top level: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 34000                  # twice the planned 17,000 cells of the top's own logic

# Core clock in functional mode: 3% setup uncertainty, 8 ps hold
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Timebase clock, asynchronous to the core clock
[[timing.clock]]
name           = "tb_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.240]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Descriptor input from the adjacent parser: 40% of the period outside
[[timing.port]]
name       = ["din_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
load_ff    = 4.0

# Descriptor output to the packet editor: 45% outside
[[timing.port]]
name       = ["dout_*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]
load_ff    = 4.0

# Event output to the flow manager across the die: 50% outside
[[timing.port]]
name       = ["evt_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
load_ff    = 10.0

# Every port: outside driver and least load
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Top share of the 3% static drop; each slice has 0.5%
[limits]
ir_drop_pct = 2.5

# One descriptor accepted per cycle in the sustained workload
[[goal]]
figure = "bench_accept_per_kcycle"
min    = 1000

# At most 16 cycles from acceptance to output
[[goal]]
figure = "bench_latency_cycles"
max    = 16
