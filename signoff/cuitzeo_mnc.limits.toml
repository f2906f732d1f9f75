# ----------------------------------------------------------------------------
# cuitzeo_mnc.limits.toml
# Specification limits of the cuitzeo_mnc block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Assumed macro power for the drop analysis
[power]
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram7_64x256 = 0.5

# One core period bounds every crossing and asynchronous input
[timing]
max_delay_ns = 0.846

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.846
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.300]

# ============================================================================
# Port budgets
# ============================================================================

# West: equalizer samples
[[timing.port]]
name     = "eq_*"
modes    = ["func"]
input_ns = [0.0, 0.380]

# East: decoder stall and soft bits
[[timing.port]]
name     = "fec_stall"
modes    = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name      = "fec_soft*"
modes     = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "fec_valid"
modes     = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "fec_block_start"
modes     = ["func"]
output_ns = [0.0, 0.550]

# South: register ring
[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ============================================================================
# Goals
# ============================================================================

[[goal]]
figure = "bench_symbols_per_valid_cycle"
min    = 12

[[goal]]
figure = "bench_max_latency_cycles"
max    = 460

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# Frozen outline: a die of 132.516 x 198.720 um around the 1.5:1 core
[[goal]]
figure = "die_area_um2"
max    = 26334
