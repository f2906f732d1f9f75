# ============================================================================
# eco_route.tcl
# Sessions, cell changes and rerouting on the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Runs a script in a fresh OpenROAD session with the given environment and
# returns its exit code. Every session keeps the thread count of this one.
proc run_session {script log_name args} {
  file mkdir $::build_dir/logs
  foreach {name value} $args {
    set ::env($name) $value
  }
  set status [catch {
    exec [info nameofexecutable] -no_init -exit -threads [ord::thread_count] \
      -log $::build_dir/logs/$log_name.log $script >@ stdout 2>@ stderr
  } message options]
  foreach {name value} $args {
    unset ::env($name)
  }
  if {!$status} {
    return 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    error "eco: $script did not run: $message"
  }
  return [lindex $code 2]
}

# Figures files hold one name and value a line
proc write_figures {name figures} {
  set file [open $::build_dir/$name.txt w]
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file
}

proc read_figures {name} {
  set path $::build_dir/$name.txt
  if {![file exists $path]} {
    error "eco: $path was not written"
  }
  set file [open $path]
  set figures [dict create]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
      error "eco: cannot read line '$line' of $path"
    }
    dict set figures {*}$line
  }
  close $file
  return $figures
}

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Register and macro data pins with the worst hold slack at FF, one per
# endpoint, worst first
proc hold_endpoints {count slack_limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner ff -group_path_count $count \
                  -endpoint_path_count 1 -slack_max $slack_limit] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend ends [list [get_property $path slack] $pin]
  }
  set pins {}
  foreach end [lrange [lsort -real -index 0 [lsort -unique $ends]] 0 [expr {$count - 1}]] {
    lappend pins [lindex $end 1]
  }
  return $pins
}

proc insert_hold_buffers {block pins} {
  set inserted 0
  set index 0
  foreach pin $pins {
    while {[$block findInst eco_hold_$index] ne "NULL" || [$block findNet eco_hold_net_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $::eco_hold_buffer -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr inserted
  }
  return $inserted
}

# ----------------------------------------------------------------------------
# Placement of the changes and wire removal
# ----------------------------------------------------------------------------

# Nets with a wire or via on the given layers within the margin of a cell.
# A new or moved cell lands under wires that were routed around an empty
# site, and the router keeps such wires as they are in its first passes.
proc nets_over_cells {block cells layers margin} {
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lassign $area x0 y0 x1 y1
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        dict lappend boxes "$x $y" $area
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {[lsearch -exact $layers [[$via getBottomLayer] getName]] < 0
              && [lsearch -exact $layers [[$via getTopLayer] getName]] < 0} continue
        } elseif {[lsearch -exact $layers [[$shape getTechLayer] getName]] < 0} {
          continue
        }
        set left [$shape xMin]
        set bottom [$shape yMin]
        set right [$shape xMax]
        set top [$shape yMax]
        for {set x [expr {$left / $bin}]} {!$hit && $x <= $right / $bin} {incr x} {
          for {set y [expr {$bottom / $bin}]} {!$hit && $y <= $top / $bin} {incr y} {
            if {![dict exists $boxes "$x $y"]} continue
            foreach area [dict get $boxes "$x $y"] {
              lassign $area x0 y0 x1 y1
              if {$right >= $x0 && $left <= $x1 && $top >= $y0 && $bottom <= $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Cells that were there keep their place, swapped ones included, so that
# legalization moves only new and resized cells. Nets whose pins changed or moved lose their wires,
# and the checkpoint holds the new guides for the detailed router.
proc finish_changes {block cells_before nets_before} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set old_master [lindex [dict get $cells_before $name] 0]
    set new_master [$inst getMaster]
    if {$old_master ne $new_master
        && ([$old_master getWidth] != [$new_master getWidth]
            || [pin_shapes $old_master] ne [pin_shapes $new_master])} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $::place_padding -right $::place_padding
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Changed cells
  set added 0
  set resized 0
  set swapped 0
  set moved 0
  set removed 0
  set rewired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
      incr added
      lappend rewired $inst
      continue
    }
    set before [dict get $cells_before $name]
    if {$before eq $now} continue
    set old_master [lindex $before 0]
    set new_master [lindex $now 0]
    if {[lrange $before 1 end] ne [lrange $now 1 end]} {
      incr moved
      lappend rewired $inst
    }
    if {$old_master ne $new_master} {
      if {[$old_master getWidth] == [$new_master getWidth]
          && [pin_shapes $old_master] eq [pin_shapes $new_master]} {
        incr swapped
      } else {
        incr resized
        lappend rewired $inst
      }
    }
  }
  dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }

  # Nets to reroute
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  foreach inst $rewired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set over [nets_over_cells $block $rewired $::eco_clear_layers $::eco_clear_margin]
  foreach name $over {
    dict set touched $name 1
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::report_dir/5_3_eco_congestion.rpt
  global_connect

  set changes [dict create cells_added $added cells_removed $removed cells_resized $resized \
                 cells_swapped $swapped cells_moved $moved nets_over_cells [llength $over] \
                 nets_touched [dict size $touched] \
                 wires_destroyed $destroyed]
  puts "eco: $changes"
  return $changes
}

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# The detailed router can stop on a pin without an access point (DRT-1231),
# on a cell that the change did not touch. Each attempt runs in a fresh
# session from the checkpoint, and the nets of every such cell lose their
# wires before the next one. The pin is named only in the session's log.
proc reroute_changes {log_prefix} {
  set retry_file $::build_dir/5_3_eco_retry.txt
  file delete $retry_file
  for {set attempt 1} {$attempt <= $::eco_route_attempts} {incr attempt} {
    set log_name ${log_prefix}_route_$attempt
    if {[run_session flow/eco_droute.tcl $log_name] == 0} {
      return $attempt
    }
    set file [open $::build_dir/logs/$log_name.log]
    set log [read $file]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error "eco: detailed routing failed, see $::build_dir/logs/$log_name.log"
    }
    set file [open $retry_file a]
    puts $file [string range $pin 0 [expr {[string last / $pin] - 1}]]
    close $file
    puts "eco: attempt $attempt stopped at $pin, whose cell's nets are routed again"
  }
  error "eco: detailed routing stopped on pins without access in all $::eco_route_attempts attempts"
}

proc drc_count {report} {
  if {![file exists $report]} {
    error "eco: $report was not written"
  }
  set violations 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $file
  return $violations
}
