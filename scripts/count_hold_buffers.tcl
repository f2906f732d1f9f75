# ============================================================================
# count_hold_buffers.tcl
# Hold buffers by repair run and path class
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

proc fail {message} {
  puts "HOLDBUF error $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Database and libraries
# ----------------------------------------------------------------------------

if {![info exists ::env(HOLD_DB)]} {
  fail "HOLD_DB is not set"
}
set database $::env(HOLD_DB)
set spef     [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set corner   [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "ff"}]
foreach file [list $database $spef] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
read_libraries $corner

# ----------------------------------------------------------------------------
# Hold buffers and their numbering
# ----------------------------------------------------------------------------

# Resizer-made instances share one counter (hold6808, load_slew5316), so a
# number that no instance holds is a buffer that was inserted and then
# removed. repair_timing -hold removes a buffer that costs setup or slew by
# restoring its journal, and also sets its inserted count back to zero, so
# the count in its RSZ-0032 line is the number of hold buffers after the
# last such gap. A later run continues the numbering, so on a database that
# several runs have changed, every hold buffer after the last gap counts,
# whichever run made it.
set used_numbers {}
set hold_numbers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^([A-Za-z_]+)([0-9]+)$} [$inst getName] -> base number]} {
    dict set used_numbers $number 1
    if {$base eq "hold"} {
      lappend hold_numbers $number
    }
  }
}
set hold_numbers [lsort -integer $hold_numbers]
set first_number [lindex $hold_numbers 0]
set last_number  [lindex $hold_numbers end]

set gaps {}
for {set number $first_number} {[llength $hold_numbers] && $number < $last_number} {incr number} {
  if {![dict exists $used_numbers $number]} {
    lappend gaps $number
  }
}
set last_gap [expr {[llength $gaps] ? [lindex $gaps end] : -1}]

# ----------------------------------------------------------------------------
# Loads reached through each hold buffer
# ----------------------------------------------------------------------------

# The routed repair stage names its own hold buffers eco_hold_<N>
proc hold_buffer {cell} {
  return [regexp {^(hold|eco_hold_)[0-9]+$} [get_full_name $cell]]
}

# Pins past the hold buffers below a cell, and "port" for an output port
proc end_loads {cell} {
  set name [get_full_name $cell]
  if {[dict exists $::end_loads $name]} {
    return [dict get $::end_loads $name]
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set load [get_cells -of_objects $pin]
    if {[hold_buffer $load]} {
      lappend loads {*}[end_loads $load]
    } else {
      lappend loads $pin
    }
  }
  if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loads port
  }
  dict set ::end_loads $name $loads
  return $loads
}

set end_loads {}
set hold_cells [concat [get_cells -quiet hold*] [get_cells -quiet eco_hold_*]]
set routed_hold 0
foreach cell $hold_cells {
  if {[string match eco_hold_* [get_full_name $cell]] && [hold_buffer $cell]} {
    incr routed_hold
  }
}
set scan_pins {}

# A chain starts at a hold buffer whose driver is not one
set chain_heads 0
foreach cell $hold_cells {
  if {![hold_buffer $cell]} {
    continue
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {![llength $driver] || ![hold_buffer [get_cells -of_objects $driver]]} {
    incr chain_heads
  }
  foreach load [end_loads $cell] {
    if {$load ne "port" && [get_property $load lib_pin_name] eq "SI"} {
      dict set scan_pins [get_full_name $load] $load
    }
  }
}

# ----------------------------------------------------------------------------
# Hold slack at the scan inputs in each mode
# ----------------------------------------------------------------------------

# Each mode is timed in its own run of this script, because constraints read
# over the other mode's keep some of it (the reset synchronizer's scan input
# reads 8 ps apart)
if {[info exists ::env(HOLD_MODE)]} {
  # The SDC picks its reference registers from the tree, so it is read as
  # built, and the SPEF is read again once the port loads are set
  set ::clock_tree_built 1
  if {$spef ne ""} {
    read_spef $spef
  }
  read_sdc constraints/$::env(HOLD_MODE).sdc

  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # so in shift the scan inputs are timed with scan_en free. The gate is
  # transparent there, so the clock path is the same one.
  if {$::env(HOLD_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
  }

  set slack_file [open $::env(HOLD_SLACK_FILE) w]
  dict for {name pin} $scan_pins {
    puts $slack_file "$name\t[get_property $pin slack_min]"
  }
  close $slack_file
  exit 0
}

set parasitics [expr {$spef ne "" ? "spef" : "placement"}]
set scan_slack {func {} shift {}}
foreach mode {func shift} {
  set slack_path $::report_dir/hold_buffers_$mode.tsv
  set log_path   $::report_dir/hold_buffers_$mode.log
  file delete $slack_path
  if {[catch {exec env HOLD_MODE=$mode HOLD_SLACK_FILE=$slack_path \
                openroad -no_init -exit -threads 1 [info script] > $log_path 2>@1}]} {
    fail "$mode mode timing failed, see $log_path"
  }
  set slack_file [open $slack_path]
  while {[gets $slack_file line] >= 0} {
    lassign [split $line \t] name slack
    if {![string is double -strict $slack]} {
      fail "no hold slack at $name in $mode mode"
    }
    dict set scan_slack $mode $name $slack
  }
  close $slack_file
  if {[dict size [dict get $scan_slack $mode]] != [dict size $scan_pins]} {
    fail "$mode mode timed [dict size [dict get $scan_slack $mode]] of [dict size $scan_pins] scan inputs"
  }
}

# Scan inputs with no hold check in a mode. A scan input untimed in one mode
# is bound by the other.
foreach mode {func shift} {
  dict set untimed $mode 0
  dict for {name slack} [dict get $scan_slack $mode] {
    if {$slack == Inf} {
      dict incr untimed $mode
    }
  }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# A buffer is a data buffer if any load past it is not a scan input. Its
# scan inputs are otherwise bound by the mode of lower hold slack. The scan
# input is captured only in shift, so ties go to shift mode.
foreach class {si_shift si_func data} {
  dict set instances $class 0
  dict set counted   $class 0
}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  if {![hold_buffer $cell]} {
    continue
  }
  set class si_shift
  set worst {func Inf shift Inf}
  foreach load [end_loads $cell] {
    if {$load eq "port" || ![dict exists $scan_pins [get_full_name $load]]} {
      set class data
      break
    }
    set load_name [get_full_name $load]
    foreach mode {func shift} {
      dict set worst $mode [expr {min([dict get $worst $mode], [dict get $scan_slack $mode $load_name])}]
    }
  }
  if {$class ne "data" && [dict get $worst func] < [dict get $worst shift]} {
    set class si_func
  }
  dict incr instances $class
  if {[regexp {^hold([0-9]+)$} $name -> number] && $number > $last_gap} {
    dict incr counted $class
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set total_instances 0
set total_counted   0
foreach class {si_shift si_func data} {
  incr total_instances [dict get $instances $class]
  incr total_counted   [dict get $counted $class]
}
if {$total_instances != [llength $hold_numbers] + $routed_hold} {
  fail "[expr {[llength $hold_numbers] + $routed_hold}] hold instances in the database, $total_instances classed"
}

puts "HOLDBUF rule every instance named hold<N> (the resizer's hold repair) or eco_hold_<N> (the routed repair stage) counts once"
puts "HOLDBUF routed_repair instances=$routed_hold"
puts "HOLDBUF log_rule the resizer's RSZ-0032 figure counts only the hold buffers numbered after the last gap"
puts [format "HOLDBUF source database=%s spef=%s parasitics=%s corner=%s" \
  $database [expr {$spef eq "" ? "none" : $spef}] $parasitics $corner]
puts [format "HOLDBUF numbering first=%s last=%s gaps=%d last_gap=%s chains=%d" \
  [expr {[llength $hold_numbers] ? "hold$first_number" : "none"}] \
  [expr {[llength $hold_numbers] ? "hold$last_number" : "none"}] [llength $gaps] \
  [expr {[llength $gaps] ? "hold$last_gap" : "none"}] $chain_heads]
puts [format "HOLDBUF scan_inputs total=%d untimed_func=%d untimed_shift=%d" \
  [dict size $scan_pins] [dict get $untimed func] [dict get $untimed shift]]
foreach class {si_shift si_func data} {
  puts [format "HOLDBUF %-8s instances=%d log_rule=%d" $class [dict get $instances $class] [dict get $counted $class]]
}
puts [format "HOLDBUF %-8s instances=%d log_rule=%d" total $total_instances $total_counted]

# The release bar is on the instance count
if {[info exists ::env(HOLD_LIMIT)]} {
  set verdict [expr {$total_instances <= $::env(HOLD_LIMIT) ? "PASS" : "FAIL"}]
  puts "CHECK hold_buffers: $verdict $total_instances hold buffers, at most $::env(HOLD_LIMIT)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
