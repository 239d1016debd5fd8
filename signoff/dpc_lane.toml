# ============================================================================
# dpc_lane.toml    Sign-off configuration of the lane
# ============================================================================

include = "signoff/dpc_lane.limits.toml"
design  = "design.json"

[files]
synth = "build/dpc_lane/synth/1_synth.v"
odb   = "build/dpc_lane/final/6_final.odb"
gds   = "build/dpc_lane/final/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"

# ----------------------------------------------------------------------------
# Port budgets in the shift mode
# ----------------------------------------------------------------------------

# The shift mode keeps the functional budgets on the functional ports, so every
# port keeps its checks at the slower shift clock
[[timing.port]]
name     = ["frm_*"]
modes    = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name      = ["dac_*"]
modes     = ["shift"]
output_ns = [0.0, 0.470]
load_ff   = 10.0

[[timing.port]]
name      = ["ring_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
