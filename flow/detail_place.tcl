# ============================================================================
# detail_place.tcl
# Legalization and placement report
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_stage 3_2_repair ss
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 3_3_detail_place

estimate_parasitics -placement
source flow/report_place.tcl
