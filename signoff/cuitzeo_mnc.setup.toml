# ============================================================================
# cuitzeo_mnc.setup.toml
# Modes, macros, scan, power and crossings of cuitzeo_mnc
# ============================================================================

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

# Scan ports get half of their chain clock's period; the core chains bind
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.423]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.423]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.5]

# ============================================================================
# Power
# ============================================================================

# Feed points model the bump vias: per rail a staggered bump field of
# 43.2 x 48 um, each bump a 16 um pad read as three points on its M9 strap.
[power]
workload = "case=workload"
sources.VDD = [
  ["M9", 10.058, 20.0],
  ["M9", 10.058, 26.0],
  ["M9", 10.058, 32.0],
  ["M9", 53.258, 20.0],
  ["M9", 53.258, 26.0],
  ["M9", 53.258, 32.0],
  ["M9", 96.458, 20.0],
  ["M9", 96.458, 26.0],
  ["M9", 96.458, 32.0],
  ["M9", 31.658, 68.0],
  ["M9", 31.658, 74.0],
  ["M9", 31.658, 80.0],
  ["M9", 74.858, 68.0],
  ["M9", 74.858, 74.0],
  ["M9", 74.858, 80.0],
  ["M9", 118.058, 68.0],
  ["M9", 118.058, 74.0],
  ["M9", 118.058, 80.0],
  ["M9", 10.058, 116.0],
  ["M9", 10.058, 122.0],
  ["M9", 10.058, 128.0],
  ["M9", 53.258, 116.0],
  ["M9", 53.258, 122.0],
  ["M9", 53.258, 128.0],
  ["M9", 96.458, 116.0],
  ["M9", 96.458, 122.0],
  ["M9", 96.458, 128.0],
  ["M9", 31.658, 164.0],
  ["M9", 31.658, 170.0],
  ["M9", 31.658, 176.0],
  ["M9", 74.858, 164.0],
  ["M9", 74.858, 170.0],
  ["M9", 74.858, 176.0],
  ["M9", 118.058, 164.0],
  ["M9", 118.058, 170.0],
  ["M9", 118.058, 176.0]
]
sources.VSS = [
  ["M9", 6.858, 20.0],
  ["M9", 6.858, 26.0],
  ["M9", 6.858, 32.0],
  ["M9", 50.058, 20.0],
  ["M9", 50.058, 26.0],
  ["M9", 50.058, 32.0],
  ["M9", 93.258, 20.0],
  ["M9", 93.258, 26.0],
  ["M9", 93.258, 32.0],
  ["M9", 28.458, 68.0],
  ["M9", 28.458, 74.0],
  ["M9", 28.458, 80.0],
  ["M9", 71.658, 68.0],
  ["M9", 71.658, 74.0],
  ["M9", 71.658, 80.0],
  ["M9", 114.858, 68.0],
  ["M9", 114.858, 74.0],
  ["M9", 114.858, 80.0],
  ["M9", 6.858, 116.0],
  ["M9", 6.858, 122.0],
  ["M9", 6.858, 128.0],
  ["M9", 50.058, 116.0],
  ["M9", 50.058, 122.0],
  ["M9", 50.058, 128.0],
  ["M9", 93.258, 116.0],
  ["M9", 93.258, 122.0],
  ["M9", 93.258, 128.0],
  ["M9", 28.458, 164.0],
  ["M9", 28.458, 170.0],
  ["M9", 28.458, 176.0],
  ["M9", 71.658, 164.0],
  ["M9", 71.658, 170.0],
  ["M9", 71.658, 176.0],
  ["M9", 114.858, 164.0],
  ["M9", 114.858, 170.0],
  ["M9", 114.858, 176.0]
]

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "asynchronous core reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1"]
modes  = ["func"]
reason = "asynchronous ring reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2", "u_ring_reset.stage2"]
reason = "each domain's synchronized reset is synchronized again into the other domain to clear its handshake state"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.cfg_ack_toggle", "u_config.cfg_ask_toggle", "u_config.configured",
          "u_config.snap_ack_toggle", "u_config.sticky", "u_ring.cfg_req_toggle", "u_ring.snap_req_toggle"]
reason = "handshake toggles and slow status levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cfg_payload"]
to     = ["u_config.config_scale", "u_config.config_threshold", "u_config.config_window",
          "u_config.reload_flag", "u_config.restart_flag", "u_config.sticky"]
reason = "configuration payload held from the request toggle until the synchronized acknowledge; loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snap_capture"]
to     = ["u_ring.g_snapshot[*].group_value"]
reason = "snapshot capture held from the acknowledge toggle until the next request; copied on the synchronized acknowledge"
