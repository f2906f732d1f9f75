# ============================================================================
# check_spares.tcl
# Spare cell groups, their ties and register reach
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::build_dir/3_1b_spare_cells.odb"}]

# After a metal-only ECO, spares that drive a net and tie cells that feed
# the design are reported as used, and the reach of the unused groups is
# reported without a bar
set eco_mode [expr {[info exists ::env(CHECK_SPARES_ECO)] && $::env(CHECK_SPARES_ECO)}]

set ::failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}

read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Groups and their cells
# ----------------------------------------------------------------------------

set expected [dict create]
foreach {function master_name level row_offset} $spare_cells {
  dict set expected $function [list $master_name $level]
}

set groups [dict create]
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_r(\\d+)_c(\\d+)_(\\w+)\$" [$inst getName] -> row column function]} continue
  dict set groups ${spare_prefix}_r${row}_c${column} $function $inst
  dict set spares $inst ${spare_prefix}_r${row}_c${column}
}
puts "spare groups [dict size $groups], spare cells [dict size $spares]"
check {[dict size $groups] > 0} "the database holds no spare group"

dict for {group members} $groups {
  dict for {function entry} $expected {
    lassign $entry master_name
    if {![dict exists $members $function]} {
      fail "$group has no $function"
      continue
    }
    set inst [dict get $members $function]
    check {[[$inst getMaster] getName] eq $master_name} "[$inst getName] is [[$inst getMaster] getName], not $master_name"
  }
  dict for {function inst} $members {
    check {[dict exists $expected $function]} "[$inst getName] is no spare function of the group"
  }
}

dict for {inst group} $spares {
  set name [$inst getName]
  check {[$inst isPlaced]} "$name is not placed"
  check {[$inst isDoNotTouch]} "$name is not dont_touch"
  check {![string match SDF* [[$inst getMaster] getName]]} "$name is a scan flop"
}

# ----------------------------------------------------------------------------
# Ties and open outputs
# ----------------------------------------------------------------------------

# Tie nets feed only spares of their own group, so a spare can reach no
# port, chain or register of the design through them
set tie_outputs 0
set tied_inputs 0
set used [dict create]
set used_groups [dict create]
dict for {inst group} $spares {
  set name [$inst getName]
  set ties [list [$block findInst ${group}_tiehi] [$block findInst ${group}_tielo]]
  set spare_used 0
  if {$eco_mode && $inst ni $ties} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set spare_used 1
      }
    }
  }
  if {$spare_used} {
    dict set used $inst $group
    dict set used_groups $group 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$inst ni $ties} {
        if {$spare_used} {
          puts "used spare $name ([[$inst getMaster] getName], $group) drives [$net getName]"
          continue
        }
        check {$net eq "NULL"} "$pin drives [expr {$net eq "NULL" ? "" : [$net getName]}]"
        continue
      }
      if {$net eq "NULL"} continue
      incr tie_outputs
      check {[$net isDoNotTouch]} "tie net [$net getName] is not dont_touch"
      check {[llength [$net getBTerms]] == 0} "tie net [$net getName] reaches a port"
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst} continue
        set load_pin "[$load_inst getName]/[[$load getMTerm] getName]"
        if {$eco_mode && ![dict exists $spares $load_inst]} {
          puts "used tie [$inst getName] ($group) feeds $load_pin"
          dict set used $inst $group
          dict set used_groups $group 1
          continue
        }
        check {[dict exists $spares $load_inst] && [dict get $spares $load_inst] eq $group} \
          "tie net [$net getName] feeds $load_pin outside $group"
      }
      continue
    }
    if {$net eq "NULL"} {
      fail "$pin is open"
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && $driver in $ties} {
      incr tied_inputs
    } elseif {$spare_used} {
      puts "used spare input $pin on [$net getName]"
    } else {
      fail "$pin is on [$net getName], not on a tie cell of $group"
    }
  }
}
puts "tied spare inputs $tied_inputs, tie cells in use $tie_outputs"

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

# Nets from the clock ports through buffers, inverters and clock gates, and
# every net marked as a clock
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets $net 1
  }
}
set visited [dict create]
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no clock port $port"
    continue
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]] &&
          ![string match {*INV*} [[$inst getMaster] getName]] &&
          ![string match {ICG*} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set on_clock 0
dict for {inst group} $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets $net]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on clock net [$net getName]"
      incr on_clock
    }
  }
}
puts "clock nets [dict size $clock_nets], spare pins on them $on_clock"

# ----------------------------------------------------------------------------
# Register reach
# ----------------------------------------------------------------------------

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set group_centres {}
dict for {group members} $groups {
  set left ""
  dict for {function inst} $members {
    set box [$inst getBBox]
    if {$left eq ""} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] left right bottom top
    }
    set left   [expr {min($left, [$box xMin])}]
    set right  [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top    [expr {max($top, [$box yMax])}]
  }
  lappend group_centres [list $group [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}

# Distance is Manhattan, as a wire to the spare would run
set registers 0
set farthest 0.0
set farthest_register ""
set out_of_reach 0
foreach inst [$block getInsts] {
  if {[dict exists $spares $inst]} continue
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  incr registers
  lassign [centre [$inst getBBox]] x y
  set nearest ""
  foreach entry $group_centres {
    lassign $entry group group_x group_y
    set distance [expr {(abs($x - $group_x) + abs($y - $group_y)) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest eq ""} continue
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_register "[$inst getName] ($nearest_group)"
  }
  if {$nearest > $spare_reach} {
    incr out_of_reach
  }
}
check {$registers > 0} "the database holds no register"
if {[llength $group_centres]} {
  puts [format "registers %d, largest distance to a spare group %.2f um at %s" \
    $registers $farthest $farthest_register]
  check {$out_of_reach == 0} "$out_of_reach registers lie farther than $spare_reach um from a spare group"
} else {
  fail "$registers registers have no spare group within reach"
}

# ----------------------------------------------------------------------------
# Coverage left after an ECO
# ----------------------------------------------------------------------------

# Distance from each register to the nearest group that has no used cell.
# A register beyond the reach is reported, not failed.
if {$eco_mode} {
  puts [format "spares used %d in %d groups: %s" [dict size $used] [dict size $used_groups] \
    [join [lsort [dict keys $used_groups]] " "]]
  set free_centres {}
  foreach entry $group_centres {
    if {![dict exists $used_groups [lindex $entry 0]]} {
      lappend free_centres $entry
    }
  }
  set farthest_free 0.0
  set farthest_free_register ""
  set beyond_free 0
  set beyond_lines {}
  foreach inst [$block getInsts] {
    if {[dict exists $spares $inst]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lassign [centre [$inst getBBox]] x y
    set nearest ""
    foreach entry $free_centres {
      lassign $entry group group_x group_y
      set distance [expr {(abs($x - $group_x) + abs($y - $group_y)) / $dbu}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest eq ""} continue
    if {$nearest > $farthest_free} {
      set farthest_free $nearest
      set farthest_free_register "[$inst getName] ($nearest_group)"
    }
    if {$nearest > $spare_reach} {
      incr beyond_free
      lappend beyond_lines [format "%-48s %8.2f %s" [$inst getName] $nearest $nearest_group]
    }
  }
  set coverage [open $::report_dir/spare_coverage.txt w]
  puts $coverage [format "# %-46s %8s %s" register um "nearest unused group"]
  foreach line $beyond_lines {
    puts $coverage $line
  }
  close $coverage
  puts [format "unused groups %d, largest distance to an unused group %.2f um at %s, %d registers beyond %s um (listed in %s)" \
    [llength $free_centres] $farthest_free $farthest_free_register $beyond_free $spare_reach \
    $::report_dir/spare_coverage.txt]
  check {[dict size $used] > 0} "no spare is used, though the check runs after an ECO"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$::failures} {
  puts "check_spares: FAIL ($::failures)"
  exit 1
}
puts "check_spares: PASS"
