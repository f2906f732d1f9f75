# ============================================================================
# detail_route.tcl
# Detailed routing and antenna check
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/tree_constraints.tcl

read_stage 5_1_global_route ss
read_tree_constraints

# Layers come from set_routing_layers, so M8 and M9 stay free for the supplies
detailed_route \
  -output_drc $::report_dir/5_2_route_drc.rpt \
  -output_maze $::report_dir/5_2_route_maze.log \
  -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 \
  -verbose 1

# The ASAP7 technology LEF states no antenna rule and the library has no
# diode, so the check stands in for a repair
check_antennas -report_file $::report_dir/5_2_antennas.rpt

write_stage 5_2_detail_route

# Every marker line of the router's report starts a violation
set violations 0
set drc_report [open $::report_dir/5_2_route_drc.rpt]
while {[gets $drc_report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc_report
set report [open $::report_dir/5_2_detail_route.rpt w]
puts $report [format "%-32s %10d" "route_drc_violations" $violations]
close $report
puts "detail_route: $violations violations"
