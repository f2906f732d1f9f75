# ============================================================================
# eco.tcl
# Timing repair and incremental route on the routed database
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/eco_route.tcl

set started [clock seconds]

# ----------------------------------------------------------------------------
# Extracted starting point
# ----------------------------------------------------------------------------

# Extraction rewrites the routed wires in memory and drops the detailed
# router's patches, so it runs in a session of its own, and the repair
# session reads its SPEF
if {[run_session flow/eco_extract.tcl 5_3_eco_extract_before \
       ECO_INPUT 5_2_detail_route ECO_NAME 5_3_eco_before] != 0} {
  error "eco: extraction of the routed database failed"
}
set before [read_figures 5_3_eco_before_figures]
puts "eco: before, $before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A round repairs on the extracted timing of the database before it, and
# its own changes are timed on estimated wires. In run recovery-1 the one
# round read hold at FF as met on the fec_stall input after its buffer, and
# the extraction after routing read -0.6 ps there. Rounds therefore follow
# one another until the extraction after routing reads both targets met, up
# to eco_rounds.
proc targets_met {figures} {
  return [expr {[dict get $figures setup_ss] >= $::eco_setup_target
                && [dict get $figures hold_ff] >= $::eco_hold_target}]
}

set route_attempts 0
set rounds 0
set changes [dict create cells_added 0 cells_resized 0 cells_swapped 0 wires_destroyed 0 routed 0]
set after $before
dict set after nets_rerouted 0
if {[targets_met $before]} {
  file copy -force $::build_dir/5_2_detail_route.odb $::build_dir/5_3_eco.odb
}
while {![targets_met $after]} {
  if {$rounds == $eco_rounds} {
    puts "eco: targets still missed after $rounds rounds, $after"
    break
  }
  incr rounds
  if {$rounds == 1} {
    set input 5_2_detail_route
    set spef 5_3_eco_before
  } else {
    file copy -force $::build_dir/5_3_eco.odb $::build_dir/5_3_eco_round[expr {$rounds - 1}].odb
    file copy -force $::build_dir/5_3_eco_after.spef $::build_dir/5_3_eco_round[expr {$rounds - 1}].spef
    set input 5_3_eco_round[expr {$rounds - 1}]
    set spef 5_3_eco_round[expr {$rounds - 1}]
  }
  if {[run_session flow/eco_apply.tcl 5_3_eco_apply_$rounds ECO_INPUT $input ECO_SPEF $spef] != 0} {
    error "eco: repair session of round $rounds failed"
  }
  set round_changes [read_figures 5_3_eco_changes]
  if {[dict get $round_changes routed]} {
    incr route_attempts [reroute_changes 5_3_eco_$rounds]
  }
  dict for {key value} $round_changes {
    dict set changes $key [expr {($key eq "routed" ? 0 : ([dict exists $changes $key] ? [dict get $changes $key] : 0)) + $value}]
  }
  dict set changes routed [expr {[dict get $changes routed] || [dict get $round_changes routed]}]
  if {[run_session flow/eco_extract.tcl 5_3_eco_extract_after_$rounds \
         ECO_INPUT 5_3_eco ECO_NAME 5_3_eco_after ECO_REFERENCE 5_3_eco_before] != 0} {
    error "eco: extraction of the repaired database of round $rounds failed"
  }
  set after [read_figures 5_3_eco_after_figures]
  puts "eco: after round $rounds, $after"
  if {![dict get $round_changes routed] && ![dict get $round_changes cells_added]
      && ![dict get $round_changes cells_resized] && ![dict get $round_changes cells_swapped]} {
    puts "eco: round $rounds changed nothing"
    break
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {[dict get $changes routed]} {
  set route [read_figures 5_3_eco_route]
} else {
  set route [dict create route_drc_violations 0 antenna_nets 0 route_seconds 0]
}
set report [open $::report_dir/5_3_eco.rpt w]
foreach {label value unit} [list \
    setup_before        [dict get $before setup_ss]        ps \
    hold_before         [dict get $before hold_ff]         ps \
    slew_misses_before  [dict get $before slew_misses]     "" \
    cap_misses_before   [dict get $before cap_misses]      "" \
    setup_after         [dict get $after setup_ss]         ps \
    hold_after          [dict get $after hold_ff]          ps \
    slew_misses_after   [dict get $after slew_misses]      "" \
    cap_misses_after    [dict get $after cap_misses]       "" \
    cells_swapped       [dict get $changes cells_swapped]  "" \
    cells_added         [dict get $changes cells_added]    "" \
    cells_resized       [dict get $changes cells_resized]  "" \
    wires_destroyed     [dict get $changes wires_destroyed] "" \
    nets_rerouted       [dict get $after nets_rerouted]    "" \
    route_attempts      $route_attempts                    "" \
    repair_rounds       $rounds                            "" \
    route_drc           [dict get $route route_drc_violations] "" \
    antenna_nets        [dict get $route antenna_nets]     "" \
    stage_seconds       [expr {[clock seconds] - $started}] ""] {
  if {$unit eq ""} {
    puts $report [format "%-32s %10d" $label $value]
  } else {
    puts $report [format "%-32s %10.1f %s" $label $value $unit]
  }
}
close $report
puts [exec cat $::report_dir/5_3_eco.rpt]

if {[dict get $route route_drc_violations] != 0} {
  error "eco: [dict get $route route_drc_violations] routing violations left"
}
