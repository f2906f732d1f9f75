# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_stage 2_4_pdn ss
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]

global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Buffers from the timing-driven passes join the supply nets
global_connect

write_stage 3_1_global_place
