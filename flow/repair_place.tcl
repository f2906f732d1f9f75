# ============================================================================
# repair_place.tcl
# Electrical and setup repair after global placement
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_stage 3_1_global_place ss
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew, capacitance, fanout and ties
# ----------------------------------------------------------------------------

repair_design
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
report_worst_slack -max
report_tns

# New buffers and ties join the supply nets
global_connect

write_stage 3_2_repair
