# ============================================================================
# dpc_lane.toml    Sign-off configuration of the lane
# ============================================================================

include = ["signoff/dpc_lane.limits.toml", "signoff/dpc_lane.sources.toml"]
design  = "design.json"

# About 96,000 cells: every tool's time-out is tripled
patience = 3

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
# Scan port budgets
# ----------------------------------------------------------------------------

# In the functional mode a scan port carries the budgets of its chain's clock
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.run", "u_config.status_dsp_reset", "u_handshake.acknowledge",
          "u_handshake.request_raised", "u_mbist.bist_active", "u_mbist.done"]
reason = "single-bit levels and handshake toggles, each into a two-stage dpc_sync in the other domain"

[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n"]
to     = ["u_reset_dsp.first_stage"]
reason = "asynchronous reset input, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_reset_ring.first_stage"]
reason = "asynchronous reset input, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_handshake.held_write", "u_handshake.request_address", "u_handshake.request_data"]
reason = "request words are held from the raised request until the acknowledge returns, and clk_dsp loads them only after the synchronized request_raised"

[[crossing]]
scheme = "qualified"
from   = ["u_handshake.result_rejected", "u_handshake.result_fetch_value"]
to     = ["u_ring_node.rejected", "u_ring_node.fetch_data"]
reason = "result words are loaded only when a request is served and are cleared by no reset, and clk_ring loads them on the synchronized acknowledge of that serve, before it raises the next request"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.pass"]
to     = ["u_ring_node.bist_pass_held"]
reason = "the pass flags change only at the edge that raises done and are cleared by no reset or start, and clk_ring loads them one cycle after the synchronized done rises"

# ----------------------------------------------------------------------------
# Goals of release 1.5 (specification, section 15): power and area recovered
# from release 1.4's 105.9 mW and 13,445 um2
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 102.5

[[goal]]
figure = "cell_area_um2"
max    = 13250
