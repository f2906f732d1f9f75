# ============================================================================
# repair_cts.tcl
# Timing repair at both corners after the tree
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/tree_constraints.tcl
source flow/report_stage.tcl

# The stage runs on one thread. optimize_mirroring breaks ties between nets
# of equal length by heap address, and with several threads the repair
# commands leave the new nets at different addresses on every run.
set_thread_count 1

read_stage 4_1_cts {ss ff}
read_tree_constraints
estimate_parasitics -placement
read_tree_constraints
tighten_input_hold
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair at both corners
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $max_utilization
repair_hold

# Hold buffers lengthen some setup paths, so setup is repaired once more
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $max_utilization

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 4_2_repair_cts

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage 4_2_repair_cts {ss ff}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/4_2_repair_cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/4_2_repair_cts_hold.rpt
