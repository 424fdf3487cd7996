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

# Event fields fixed at the slice
[[allow]]
what   = "constant_output"
names  = ["sev_data[126]", "sev_data[123]", "sev_data[122]", "sev_data[121]",
          "sev_data[99]", "sev_data[98]", "sev_data[97]", "sev_data[96]"]
reason = "the event format (interface, section 7) keeps bits 99:96 spare, leaves the slice number in bits 123:121 to the top, and codes kinds 1 to 3, so bit 126 is always 0"
