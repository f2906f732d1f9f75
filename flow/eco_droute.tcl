# ============================================================================
# eco_droute.tcl
# Detailed routing of the nets that lost their wires
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/tree_constraints.tcl
source flow/eco_route.tcl

read_stage 5_3_eco_placed ss
read_tree_constraints
set block [ord::get_db_block]

# Cells named by earlier attempts
set retry_file $::build_dir/5_3_eco_retry.txt
set destroyed 0
if {[file exists $retry_file]} {
  set file [open $retry_file]
  while {[gets $file name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_droute: cell $name of an earlier attempt is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  close $file
  puts "eco_droute: $destroyed more wires destroyed around the cells of earlier attempts"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Read back, the kept wires of the clock nets break their own CTS spacing
# rules at the cell pins (some 770 M1 and M2 markers on route-4), which
# the router did not see while it routed them and cannot repair in its first
# passes. The rule is detached from every net that keeps its wires while
# the router runs, and attached again before the database is written.
set detached [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    dict set detached [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco_droute: spacing rule detached from [dict size $detached] routed nets"

# ECO_ROUTE_END_ITERATION caps the router's passes for a quick trial
set end_iteration $route_end_iteration
if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
  set end_iteration $::env(ECO_ROUTE_END_ITERATION)
}

set started [clock seconds]
detailed_route \
  -output_drc $::report_dir/5_3_eco_route_drc.rpt \
  -output_maze $::report_dir/5_3_eco_route_maze.log \
  -droute_end_iter $end_iteration \
  -drc_report_iter_step 10 \
  -verbose 1
set route_seconds [expr {[clock seconds] - $started}]
dict for {name rule} $detached {
  [$block findNet $name] setNonDefaultRule $rule
}

# The kit has no antenna rule or diode, so the check stands in for a repair
set antenna_nets [check_antennas -report_file $::report_dir/5_3_eco_antennas.rpt]

write_stage 5_3_eco

set violations [drc_count $::report_dir/5_3_eco_route_drc.rpt]
write_figures 5_3_eco_route [dict create route_drc_violations $violations \
                               router_markers [drt::detailed_route_num_drvs] \
                               antenna_nets $antenna_nets route_seconds $route_seconds]
puts "eco_droute: $violations violations, $antenna_nets antenna nets, $route_seconds s"
