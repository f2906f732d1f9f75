# ============================================================================
# cuitzeo_mnc.toml
# Sign-off configuration of the cuitzeo_mnc block
# ============================================================================

include  = "signoff/cuitzeo_mnc.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x64"

# The kit ships only an empty stub for the history SRAM
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# ============================================================================
# Shift-mode port budgets
# ============================================================================

# The specification's budgets bind in func. Shift keeps the stream edges at
# their functional delays and gives the ring half the 5 ns shift period.
[[timing.port]]
name     = "eq_*"
modes    = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name     = "fec_stall"
modes    = ["shift"]
input_ns = [0.0, 0.550]

[[timing.port]]
name      = "fec_*"
modes     = ["shift"]
output_ns = [0.0, 0.550]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
