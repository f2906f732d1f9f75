# ============================================================================
# check_placed.tcl
# Constraint, macro and supply checks of the placed block
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::build_dir/3_3_detail_place.odb"}]
set mode     [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]

set ::failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

read_db $database
read_libraries ss
source $::platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every object query of the SDC is wrapped, so that an empty match is a
# failure and not the tool's warning
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::unchecked_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      fail "[info script]: COMMAND $args matches nothing"
    }
    return $result
  }]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# In shift mode OpenSTA stops every clock at the clock gates, whose SE is
# held at 1, so the registers behind them show as unclocked there. Shift-mode
# endpoints are therefore judged by signoff's early run and only counted here.
# Scan inputs left open for the chain stitching have no net and are counted
# apart, since they are no endpoints yet, and so are the clock pins of spare
# flops, which a tie cell holds low.
set ::clock_tree_built 0
read_sdc $sdc
set problems [sta::check_timing_cmd 0 0 0 1 1 0 0]
set open_scan_inputs 0
set spare_clock_pins 0
set count 0
foreach problem $problems {
  set objects {}
  foreach object [lrange $problem 1 end] {
    set pin [sta::find_pin $object]
    if {$pin ne "NULL" && [get_property $pin lib_pin_name] eq "SI" && [$pin net] eq "NULL"} {
      incr open_scan_inputs
    } elseif {$pin ne "NULL" && [get_property $pin lib_pin_name] eq "CLK" &&
              [regexp "^${spare_prefix}_r\\d+_c\\d+_" [get_full_name [$pin instance]]]} {
      incr spare_clock_pins
    } else {
      lappend objects $object
    }
  }
  if {![llength $objects]} continue
  incr count [llength $objects]
  set examples [lrange $objects 0 4]
  if {$mode eq "shift"} {
    puts "note: $sdc: [llength $objects] endpoints unclocked or unconstrained, not judged here, e.g. $examples"
  } else {
    fail "$sdc: [llength $objects] endpoints unclocked or unconstrained, e.g. $examples"
  }
}
puts "$sdc: $count unclocked or unconstrained endpoints, $open_scan_inputs open scan inputs, $spare_clock_pins spare flop clock pins"

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  fail "expected 7 macros, found [llength $macros]"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is rotated ([$inst getOrient]), its M4 pins would cross the tracks"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }

  # Every signal pin must sit on an M4 track
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set center_y [lindex [$iterm getAvgXY] 2]
    if {![dict exists $m4_tracks $center_y]} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "macro $name has $off_track signal pins off the M4 tracks"
  }

  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Standard cells are legal, and on the rails, only after detailed placement.
# The spare cell stage places its groups on the global placement.
set legalized [expr {![regexp {global_place|spare_cells} [file tail $database]]}]
if {!$legalized} {
  puts "not checked: standard-cell legality and rail contact, which detailed placement gives"
} elseif {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      if {$unconnected < 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
puts "supply pins off their nets: $unconnected"
if {$unconnected >= 5} {
  fail "$unconnected supply pins in all are off their nets"
}

# The grid tool needs a resistance on M8 and M9, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set grid_scope [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    fail "check_power_grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$::failures} {
  puts "check_placed: FAIL ($::failures)"
  exit 1
}
puts "check_placed: PASS"
