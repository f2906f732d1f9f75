# ============================================================================
# spare_cells.tcl
# Spare cell groups for metal-only changes
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_stage 3_1_global_place ss

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

set group_cells {}
foreach {function master_name level row_offset} $spare_cells {
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master_name]} {
      error "spare_cells: $master_name is on the dont-use list ($pattern)"
    }
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells: no cell $master_name"
  }
  lappend group_cells [list $function $master $level $row_offset]
}
foreach function {tiehi tielo} {
  if {[lsearch -index 0 $group_cells $function] < 0} {
    error "spare_cells: the group has no $function cell"
  }
}

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

# Row segments and fixed cells are kept by the row's lower edge. Globally
# placed cells are ignored, since detailed placement moves them off the
# spares later.
set site_width 0
set row_height 0
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}

# Spares and fixed cells both keep the placement padding on each side,
# because the tree stage checks padding on every cell
set padding [expr {$place_padding * $site_width}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [expr {[$box xMin] - $padding}] [expr {[$box xMax] + $padding}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  dict for {y row_segments} $segments {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Left edge of the free, site-aligned span of the given width in row y that
# lies nearest to x, or "" where the row has none
proc free_span {y width x} {
  if {![dict exists $::segments $y]} {
    return ""
  }
  set taken [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
  set best ""
  foreach segment [dict get $::segments $y] {
    lassign $segment low high
    set cuts [list [list $low $low]]
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval taken_low taken_high
      if {$taken_high > $low && $taken_low < $high} {
        lappend cuts $interval
      }
    }
    lappend cuts [list $high $high]
    for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
      set gap_low  [lindex $cuts $i 1]
      set gap_high [lindex $cuts [expr {$i + 1}] 0]
      set first [expr {$low + $::site_width * int(ceil(double($gap_low - $low) / $::site_width))}]
      set last  [expr {$low + $::site_width * int(floor(double($gap_high - $width - $low) / $::site_width))}]
      if {$last < $first} continue
      set start [expr {$low + $::site_width * round(double($x - $low) / $::site_width)}]
      set start [expr {min(max($start, $first), $last)}]
      if {$best eq "" || abs($start - $x) < abs($best - $x)} {
        set best $start
      }
    }
  }
  return $best
}

proc row_orient {y x} {
  foreach segment [dict get $::segments $y] {
    lassign $segment low high orient
    if {$x >= $low && $x < $high} {
      return $orient
    }
  }
  error "spare_cells: no row at $x $y"
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The grid is centred on the core, so the edge tiles are equal
set pitch   [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows    [expr {int(ceil(double([$core dy]) / $pitch))}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]

# Share of a tile's area that is covered by rows, and the row point nearest
# to its centre
proc tile_rows {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set half [expr {$::pitch / 2}]
  set low_x  [expr {max($x - $half, [$core xMin])}]
  set high_x [expr {min($x + $half, [$core xMax])}]
  set low_y  [expr {max($y - $half, [$core yMin])}]
  set high_y [expr {min($y + $half, [$core yMax])}]
  set covered 0.0
  set nearest ""
  dict for {row_y row_segments} $::segments {
    if {$row_y < $low_y || $row_y + $::row_height > $high_y} continue
    set centre_y [expr {$row_y + $::row_height / 2}]
    foreach segment $row_segments {
      lassign $segment low high
      set left  [expr {max($low, $low_x)}]
      set right [expr {min($high, $high_x)}]
      if {$right <= $left} continue
      set covered [expr {$covered + double($right - $left) * $::row_height}]
      set point_x [expr {min(max($x, $left), $right)}]
      set distance [expr {abs($point_x - $x) + abs($centre_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 2]} {
        set nearest [list $point_x $row_y $distance]
      }
    }
  }
  set share [expr {$covered / (double($high_x - $low_x) * ($high_y - $low_y))}]
  return [list $share [lrange $nearest 0 1]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Spares are FIRM, so legalization moves the other cells around them and
# never the spares
set report  [open $::report_dir/spare_cells.txt w]
puts $report [format "# %-20s %8s %8s  %-28s %-24s %8s %8s" \
  group centre_x centre_y instance cell x y]

set group_count 0
set cell_count  0
set spare_area  0
set skipped     {}
set spares      {}
set tie_nets    {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    lassign [tile_rows $x $y] share anchor
    set group ${spare_prefix}_r${row}_c${column}
    if {$share < $spare_min_row_share} {
      lappend skipped [format "%s (%.0f%% rows)" $group [expr {100 * $share}]]
      continue
    }
    lassign $anchor anchor_x anchor_y

    # Row strips of the group, each centred on the anchor. Where one finds
    # no room, as at a macro edge, the group moves a row at a time.
    set strips [dict create]
    foreach cell $group_cells {
      lassign $cell function master level row_offset
      dict lappend strips $row_offset $cell
    }
    set layout {}
    foreach shift {0 1 -1 2 -2 3 -3} {
      set layout {}
      dict for {row_offset strip} $strips {
        set width 0
        foreach cell $strip {
          incr width [expr {[[lindex $cell 1] getWidth] + 2 * $padding}]
        }
        set strip_y [expr {$anchor_y + ($row_offset + $shift) * $row_height}]
        set start [free_span $strip_y $width [expr {$anchor_x - $width / 2}]]
        if {$start eq "" || abs($start + $width / 2 - $anchor_x) > $pitch / 2} {
          set layout {}
          break
        }
        lappend layout [list $strip $strip_y $start $width]
      }
      if {[llength $layout]} break
    }
    if {![llength $layout]} {
      error "spare_cells: no room for $group near [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]"
    }

    set placed {}
    foreach entry $layout {
      lassign $entry strip strip_y start width
      dict lappend occupied $strip_y [list $start [expr {$start + $width}]]
      set cell_x [expr {$start + $padding}]
      foreach cell $strip {
        lassign $cell function master
        set inst [odb::dbInst_create $block $master ${group}_$function]
        $inst setOrient [row_orient $strip_y $cell_x]
        $inst setLocation $cell_x $strip_y
        $inst setPlacementStatus FIRM
        lappend placed $inst
        incr cell_x [expr {[$master getWidth] + 2 * $padding}]
      }
    }

    # Ties
    foreach {level function} {high tiehi low tielo} {
      set tie [$block findInst ${group}_$function]
      set net [odb::dbNet_create $block ${group}_$level]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set tie_net($level) $net
    }
    foreach cell $group_cells {
      lassign $cell function master level
      if {$level eq "-"} continue
      set inst [$block findInst ${group}_$function]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
          $iterm connect $tie_net($level)
        }
      }
    }
    lappend tie_nets $tie_net(high) $tie_net(low)
    lappend spares {*}$placed

    # Report
    set box    [[lindex $placed 0] getBBox]
    set left   [$box xMin]
    set right  [$box xMax]
    set bottom [$box yMin]
    set top    [$box yMax]
    foreach inst $placed {
      set box [$inst getBBox]
      set left   [expr {min($left, [$box xMin])}]
      set right  [expr {max($right, [$box xMax])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set top    [expr {max($top, [$box yMax])}]
    }
    set centre_x [expr {($left + $right) / 2.0 / $dbu}]
    set centre_y [expr {($bottom + $top) / 2.0 / $dbu}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $placed] {
      set box [$inst getBBox]
      puts $report [format "%-22s %8.3f %8.3f  %-28s %-24s %8.3f %8.3f" $group $centre_x $centre_y \
        [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}]]
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cell_count
    }
    incr group_count
  }
}
close $report

puts [format "spare_cells: %d groups of %d cells on a %.2f um grid, %d cells, %.2f um2" \
  $group_count [llength $group_cells] $spare_pitch $cell_count $spare_area]
foreach tile $skipped {
  puts "spare_cells: no group in $tile"
}

# ----------------------------------------------------------------------------
# Supplies and dont_touch
# ----------------------------------------------------------------------------

# global_connect skips dont_touch cells, and the database refuses new
# connections to them, so the flag comes last. An ECO clears it on the
# spare and its tie net before rewiring them.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

write_stage 3_1b_spare_cells
