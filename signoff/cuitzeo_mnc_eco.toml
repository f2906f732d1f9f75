# ============================================================================
# cuitzeo_mnc_eco.toml
# Sign-off configuration of the release 1.1 ECO
# ============================================================================

# The ECO is judged in the patched copy of the repository, whose design.json,
# RTL and test cases are those of release 1.1
include  = ["signoff/cuitzeo_mnc.limits.toml", "signoff/cuitzeo_mnc.setup.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/eco/6_final.odb"
gds   = "build/eco/6_final.gds"

# ============================================================================
# Frozen release 1.0 layout
# ============================================================================

# Every cell of release 1.0 keeps its place, but for the 36 gates that fed
# only the changed soft-bit registers and were swept with their old cones.
# The 440 new cells (eco11_*) change no start cell, so placement does not
# list them.
[frozen]
start  = "build/eco/eco_start.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_079668_", "_079669_", "_079709_", "_079920_", "_079921_", "_079956_",
  "_080167_", "_080168_", "_080206_", "_080417_", "_080418_", "_080453_",
  "_080672_", "_080673_", "_080708_", "_080919_", "_080920_", "_080955_",
  "_081166_", "_081167_", "_081230_", "_081441_", "_081442_", "_081477_",
  "_081685_", "_081686_", "_081721_", "_081932_", "_081933_", "_081969_",
  "_082181_", "_082182_", "_082217_", "_082428_", "_082429_", "_082464_"
]
reason = "the saturation patch replaces the cones of the 24 changed soft-bit registers, and these gates fed only those registers"

# ============================================================================
# ECO goals
# ============================================================================

# Set from the patch before the ECO run: 24 register cones of 440 cells in
# the patched netlist, 36 gates swept behind them, no start cell moved. The
# editing session touches 1,313 nets (pins changed, or M1, V1 and M2 wires
# over the new cells' sites), and the bound allows a fifth more for the
# neighbours that the detailed router moves to clear its markers.
[[goal]]
figure = "cells_added"
min    = 440
max    = 440

[[goal]]
figure = "cells_removed"
min    = 36
max    = 36

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1575
