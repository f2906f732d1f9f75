# ============================================================================
# cuitzeo_mnc_eco.toml
# Sign-off configuration of the release 1.3 metal-only ECO
# ============================================================================

# The ECO is judged in the patched copy of the repository, whose design.json,
# RTL and test cases are those of release 1.3
include  = ["signoff/cuitzeo_mnc.limits.toml", "signoff/cuitzeo_mnc.setup.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/eco/6_final.odb"
gds   = "build/eco/6_final.gds"

# ============================================================================
# Frozen release 1.2 layout
# ============================================================================

# The change is wired from spare cells, so every cell of release 1.2, fill
# and ties included, keeps its master, place and orientation. Its wires use
# M1 to M5 and the vias between them, and every layer above is held, so
# that the masks of V5 and M6 to M9 are those of release 1.2.
[frozen]
start  = "build/eco/eco_start.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# ============================================================================
# ECO goals
# ============================================================================

# Set in the plan before the ECO run. No cell is added, removed, moved or
# resized. The edit changes the pins of 29 nets, which lose their wires and
# are routed again while every other wire is held. Each of at most four
# routing rounds may hand the router the held nets of its rule markers, and
# the bound allows six such neighbours (two in the trial).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 35

# Release 1.2's power goal, and its cell area of 8,831.35386 um2 (run
# release-2), since the spares were counted there already. The band of
# 0.0001 um2 is far below the smallest cell, so it holds the area equal.
[[goal]]
figure = "power_mw"
max    = 49.2

[[goal]]
figure = "cell_area_um2"
min    = 8831.3538
max    = 8831.3539
