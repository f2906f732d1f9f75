# ============================================================================
# eco_test.tcl
# Scripted cell change and incremental route of a routed database
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/eco_route.tcl

# ECO_TEST_JUDGE_ONLY=1 judges the figures of the last run again, and
# ECO_TEST_NETS_PER_CELL replaces the bound of the settings
if {[info exists ::env(ECO_TEST_NETS_PER_CELL)]} {
  set eco_test_nets_per_cell $::env(ECO_TEST_NETS_PER_CELL)
}
set judge_only [expr {[info exists ::env(ECO_TEST_JUDGE_ONLY)] && $::env(ECO_TEST_JUDGE_ONLY)}]

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {!$judge_only} {
  foreach name {5_3_eco_before_figures 5_3_eco_changes 5_3_eco_route 5_3_eco_after_figures eco_test_times} {
    file delete $::build_dir/$name.txt
  }
  if {[run_session flow/eco_extract.tcl eco_test_extract_before \
         ECO_INPUT 5_2_detail_route ECO_NAME 5_3_eco_before] != 0} {
    error "eco_test: extraction of the input database failed"
  }

  set started [clock seconds]
  if {[run_session flow/eco_test_change.tcl eco_test_change] != 0} {
    error "eco_test: the change session failed"
  }
  set attempts [reroute_changes eco_test]
  set eco_seconds [expr {[clock seconds] - $started}]

  if {[run_session flow/eco_extract.tcl eco_test_extract_after \
         ECO_INPUT 5_3_eco ECO_NAME 5_3_eco_after ECO_REFERENCE 5_3_eco_before] != 0} {
    error "eco_test: extraction of the changed database failed"
  }
  write_figures eco_test_times [dict create eco_seconds $eco_seconds route_attempts $attempts]
}

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

set before  [read_figures 5_3_eco_before_figures]
set changes [read_figures 5_3_eco_changes]
set route   [read_figures 5_3_eco_route]
set after   [read_figures 5_3_eco_after_figures]
set times   [read_figures eco_test_times]

# Every new or resized cell rewires about two to four nets of its own. The
# router may take a few neighbours near each change, but a count beyond the
# bound means that the rework spread over the die.
set changed_cells [expr {[dict get $changes cells_added] + [dict get $changes cells_resized]}]
set bound [expr {$eco_test_nets_per_cell * $changed_cells}]

set report [open $::report_dir/eco_test.rpt w]
foreach {label value unit} [list \
    cells_added          [dict get $changes cells_added]        "" \
    cells_resized        [dict get $changes cells_resized]      "" \
    cells_moved          [dict get $changes cells_moved]        "" \
    wires_destroyed      [dict get $changes wires_destroyed]    "" \
    route_attempts       [dict get $times route_attempts]       "" \
    nets_rerouted        [dict get $after nets_rerouted]        "" \
    nets_rerouted_bound  $bound                                 "" \
    route_drc            [dict get $route route_drc_violations] "" \
    antenna_nets         [dict get $route antenna_nets]         "" \
    route_seconds        [dict get $route route_seconds]        "" \
    eco_seconds          [dict get $times eco_seconds]          "" \
    setup_ss_before      [dict get $before setup_ss]            ps \
    setup_ss_after       [dict get $after setup_ss]             ps \
    hold_ff_before       [dict get $before hold_ff]             ps \
    hold_ff_after        [dict get $after hold_ff]              ps] {
  if {$unit eq ""} {
    puts $report [format "%-32s %10d" $label $value]
  } else {
    puts $report [format "%-32s %10.1f %s" $label $value $unit]
  }
}
close $report
puts [exec cat $::report_dir/eco_test.rpt]

set misses {}
if {$changed_cells == 0} {
  lappend misses "the change added or resized no cell"
}
if {[dict get $route route_drc_violations] != 0} {
  lappend misses "[dict get $route route_drc_violations] routing violations"
}
if {[dict get $after nets_rerouted] > $bound} {
  lappend misses "[dict get $after nets_rerouted] nets rerouted, bound $bound"
}
if {[llength $misses]} {
  puts "ECO TEST FAIL: [join $misses {; }]"
  exit 1
}
puts "ECO TEST PASS"
