# ----------------------------------------------------------------------------
# spe_slice.toml: sign-off configuration of the flow-table slice
# ----------------------------------------------------------------------------

include = "signoff/spe_slice.limits.toml"
design  = "designs/spe_slice.json"

[files]
synth = "build/flow/spe_slice/results/1_synth.v"
odb   = "build/flow/spe_slice/results/6_final.odb"
gds   = "build/flow/spe_slice/results/6_final.gds"

# Slice ports, registered on both sides of the spine wire: 55% of the period
# outside, as derived in the specification
[[timing.port]]
name       = ["*"]
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# SRAM views of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/spe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/spe_slice.shift.sdc"]

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
