# ============================================================================
# global_route.tcl
# Global routing and repair on its parasitics
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/tree_constraints.tcl
source flow/report_stage.tcl

read_stage 4_2_repair_cts {ss ff}
read_tree_constraints
tighten_input_hold

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The stage stops on any overflow left after the congestion iterations
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $::report_dir/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_tree_constraints
tighten_input_hold
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $max_utilization
repair_hold

# Hold buffers lengthen some setup paths, so setup is repaired once more
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $max_utilization

# Cells that repair moved or added are legalized and their nets rerouted
set_placement_padding -global -left $place_padding -right $place_padding
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::report_dir/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

write_stage 5_1_global_route

estimate_parasitics -global_routing
read_tree_constraints
estimate_parasitics -global_routing
report_stage 5_1_global_route {ss ff}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/5_1_global_route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/5_1_global_route_hold.rpt
