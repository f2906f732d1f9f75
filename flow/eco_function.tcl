# ============================================================================
# eco_function.tcl
# Functional ECO on the routed database of release 1.0
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/eco_route.tcl

set started [clock seconds]

# ----------------------------------------------------------------------------
# Cones, sweep and placement
# ----------------------------------------------------------------------------

if {[run_session flow/eco_function_apply.tcl eco_function_apply] != 0} {
  error "eco_function: the editing session failed"
}
set changes [read_figures 5_3_eco_changes]

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set attempts [reroute_changes eco_function]
set route [read_figures 5_3_eco_route]

# The result takes the place of the detailed-route database, so that the
# routed repair, fill and final stages of the flow run on it unchanged
file rename -force $::build_dir/5_3_eco.odb $::build_dir/5_2_detail_route.odb
foreach name {5_3_eco_route_drc.rpt 5_3_eco_antennas.rpt 5_3_eco_congestion.rpt} {
  if {[file exists $::report_dir/$name]} {
    file rename -force $::report_dir/$name \
      $::report_dir/[string map {5_3_eco eco_function} $name]
  }
}
file rename -force $::build_dir/5_3_eco_changes.txt $::build_dir/eco_function_changes.txt
file rename -force $::build_dir/5_3_eco_route.txt $::build_dir/eco_function_route.txt

set report [open $::report_dir/eco_function.rpt w]
foreach key {cells_added cells_removed cells_resized cells_moved nets_touched nets_over_cells wires_destroyed} {
  puts $report [format "%-32s %10d" $key [dict get $changes $key]]
}
foreach key {route_drc_violations antenna_nets route_seconds} {
  puts $report [format "%-32s %10d" $key [dict get $route $key]]
}
puts $report [format "%-32s %10d" route_attempts $attempts]
puts $report [format "%-32s %10d" stage_seconds [expr {[clock seconds] - $started}]]
close $report
puts [exec cat $::report_dir/eco_function.rpt]

if {[dict get $route route_drc_violations] != 0} {
  error "eco_function: [dict get $route route_drc_violations] routing violations left"
}
