# ============================================================================
# report_place.tcl
# Slack, region utilization and stall paths at placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::report_dir/place.rpt w]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Slack at SS
# ----------------------------------------------------------------------------

set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts $report [format "%-28s %10.1f ps" "setup_wns" $wns]
puts $report [format "%-28s %10.1f ps" "setup_tns" $tns]

# ----------------------------------------------------------------------------
# Registered stall paths
# ----------------------------------------------------------------------------

# The stall registers are the flops that fec_stall reaches
set stall_endpoints [get_fanout -from [get_ports fec_stall] -endpoints_only -flat]
set stall_registers [get_cells -of_objects $stall_endpoints]
if {[llength $stall_registers] == 0} {
  error "report_place: no register is reached from fec_stall"
}
set stall_paths [find_timing_paths -from $stall_registers -path_delay max -sort_by_slack]
if {[llength $stall_paths] == 0} {
  error "report_place: no timed path starts at the stall registers"
}
set stall_slack [sta::time_sta_ui [[lindex $stall_paths 0] slack]]
puts $report [format "%-28s %10d" "stall_registers" [llength $stall_registers]]
puts $report [format "%-28s %10.1f ps" "stall_setup_slack" $stall_slack]

# ----------------------------------------------------------------------------
# Region utilization
# ----------------------------------------------------------------------------

# Regions from the store macros: the west column, the strip under the store,
# the channel between the store columns, and the east column
set core [$block getCoreArea]
set store_left   [$core xMax]
set store_right  [$core xMin]
set store_bottom [$core yMax]
set lo_right     [$core xMin]
set hi_left      [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set store_left   [expr {min($store_left, [$box xMin])}]
  set store_right  [expr {max($store_right, [$box xMax])}]
  set store_bottom [expr {min($store_bottom, [$box yMin])}]
  if {[$inst getOrient] eq "MY"} {
    set lo_right [expr {max($lo_right, [$box xMax])}]
  } else {
    set hi_left [expr {min($hi_left, [$box xMin])}]
  }
}

set regions [dict create \
  west_column    [list [$core xMin] [$core yMin] $store_left  [$core yMax]] \
  under_store    [list $store_left  [$core yMin] $store_right $store_bottom] \
  store_channel  [list $lo_right    $store_bottom $hi_left    [$core yMax]] \
  east_column    [list $store_right [$core yMin] [$core xMax] [$core yMax]]]

proc overlap {a_low a_high b_low b_high} {
  return [expr {max(0, min($a_high, $b_high) - max($a_low, $b_low))}]
}

dict for {name region} $regions {
  lassign $region x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([overlap [$box xMin] [$box xMax] $x0 $x1]) \
                                    * [overlap [$box yMin] [$box yMax] $y0 $y1]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set center_x [expr {$x + [$master getWidth] / 2}]
    set center_y [expr {$y + [$master getHeight] / 2}]
    if {$center_x >= $x0 && $center_x < $x1 && $center_y >= $y0 && $center_y < $y1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  puts $report [format "%-28s %10.1f %% (%.0f of %.0f um2 of rows, %.1f x %.1f um)" \
    "utilization_$name" $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}

# ----------------------------------------------------------------------------
# Whole core
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "%-28s %10.1f um2" "cell_area" $cell_area]
puts $report [format "%-28s %10.1f %%" "utilization_core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %10d" "instances" [llength [$block getInsts]]]
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/place_setup_paths.rpt
report_checks -from $stall_registers -path_delay max -group_path_count 4 -digits 1 \
  > $::report_dir/place_stall_paths.rpt

puts [exec cat $::report_dir/place.rpt]
