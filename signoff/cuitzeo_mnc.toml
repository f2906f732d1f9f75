# ============================================================================
# cuitzeo_mnc.toml
# Sign-off configuration of the cuitzeo_mnc block
# ============================================================================

include  = ["signoff/cuitzeo_mnc.limits.toml", "signoff/cuitzeo_mnc.setup.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ============================================================================
# Release 1.2 goals
# ============================================================================

# Power on the workload 5% and cell area 2% below release 1.1 (run eco-7:
# 51.80 mW and 9,610.3 um2), spare cells included
[[goal]]
figure = "power_mw"
max    = 49.2

[[goal]]
figure = "cell_area_um2"
max    = 9420
