# Flow-table slice: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 48000                  # twice the planned 24,000 cells

# Core clock in functional mode: 3% setup uncertainty, 8 ps hold
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Slices route on M1 to M5 and leave M6 and above to the top
[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Slice share of the 3% static drop; the top has 2.5%
[limits]
ir_drop_pct = 0.5

# SRAM power for the drop analysis
[power.macro_mw]
fakeram_256x128 = 3.5
fakeram7_256x32 = 1.2
