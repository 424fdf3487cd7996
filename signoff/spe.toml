# ----------------------------------------------------------------------------
# spe.toml: sign-off configuration of the engine's top level
# ----------------------------------------------------------------------------

include = "signoff/spe.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/spe/results/1_synth.v"
odb   = "build/flow/spe/results/6_final.odb"
gds   = "build/flow/spe/results/6_final.gds"

# Scan ports in the functional mode, held still there, with 10% of the
# period outside for the wire along the spine to each chain's slice
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 10]
output_pct = [0, 10]

# Every port in scan shift keeps its functional share of the shift period
[[timing.port]]
name       = ["din_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["dout_*"]
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["evt_*", "scan_*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Hardened slice, placed eight times
[[macro]]
name = "spe_slice"
lef  = "build/flow/spe_slice/views/spe_slice.lef"
gds  = "build/flow/spe_slice/results/6_final.gds"
lib  = { slow = "build/flow/spe_slice/views/spe_slice_slow.lib", typical = "build/flow/spe_slice/views/spe_slice_typical.lib", fast = "build/flow/spe_slice/views/spe_slice_fast.lib" }

# SRAM views of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/spe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/spe.shift.sdc"]

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Timebase count and its reset flag into the core clock
[[crossing]]
scheme = "synchroniser"
from   = ["tb_rst_n"]
reason = "timebase reset from an outside pin, synchronized in the timebase domain"
