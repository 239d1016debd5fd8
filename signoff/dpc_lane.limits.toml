# dpc_lane: the specification's limits for the lane, one level, ASAP7
kind = "block"
kit  = "asap7"

# Planned size. The first estimate was about 48,000 placed instances at 23
# taps; trial synthesis measured about 92,000 at 15 taps, the fewest allowed,
# so the planned size is corrected to the measurement, not cut to fit.
cells = 96000

[limits]
# 3% per rail at 1.25 times the peak-workload power. Static drop is linear in
# current, so the limit at the measured workload power is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
# Signal routing M1 to M7; M8 and M9 carry power only.
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# SRAM power for IR analysis (estimates): 3 mW per 256x32 and 4 mW per
# 128x64, each accessed every cycle. No macro_mw is added, because the kit's
# Liberty already charges 1.345 pJ on every edge of each SRAM clock pin, and
# the SRAM clocks are never gated: at 1.0625 GHz that is about 3.0 mW per
# 256x32 (one clock) and 5.9 mW per 128x64 (two clocks), leakage and pins
# included, which covers both estimates. macro_mw would count them twice.
# Peak workload only: the sustained run prints this once the pipeline has
# filled, so the ring loading before it does not dilute the power.
from_ns = "sustained_start_ns"

# Clocks. Each entry names its modes, because the first match binds.
[[timing.clock]]
name           = ["clk_dsp"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk_dsp", "clk_ring"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets in the functional mode.
[[timing.port]]
name     = ["frm_*"]
modes    = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name      = ["dac_*"]
modes     = ["func"]
output_ns = [0.0, 0.470]
load_ff   = 10.0

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: 8 samples per cycle with no stalls, from the sustained run.
[[goal]]
figure = "bench_samples_per_cycle"
min    = 8.0

# Latency from the input register to the DAC output registers, delay at zero.
[[goal]]
figure = "bench_latency_cycles"
max    = 25

# Outline fixed at RTL freeze: 54% utilization of the core less the keep-out
# gives a die of 33,649 um2 (3:2); the bound allows the sides to be rounded
# to the placement grid.
[[goal]]
figure = "die_area_um2"
max    = 33700
