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
