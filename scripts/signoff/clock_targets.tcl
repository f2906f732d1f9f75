# ============================================================================
# clock_targets.tcl
# Port register clocks, clock slew and stall slack
# ============================================================================

source flow/load.tcl

set database   $::env(CHECK_DB)
set mode       $::env(CHECK_MODE)
set corner     $::env(CHECK_CORNER)
set sdc_dir    [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set spef_dir   [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : "build/signoff/cuitzeo_mnc/parasitics"}]
set skew_limit 30.0

proc result {args} {
  puts "RESULT $::mode $::corner [join $args { }]"
}

read_db $database
read_libraries $corner

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Found before the SDC is read, so that case analysis of a mode does not
# hide the functional data paths
proc register_clock_pins {pins data_pins} {
  set clock_pins {}
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] ni $data_pins} continue
    set inst [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} continue
    lappend clock_pins [get_pins -of_objects $inst -filter "is_clock"]
  }
  return [lsort -unique $clock_pins]
}

# Registers of clk at every data, reset and scan port, by group. scan_en and
# test_mode are held constant in every mode and have no port register.
proc input_group {ports} {
  set pins {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    set inst [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
      lappend pins [get_pins -of_objects $inst -filter "is_clock"]
    }
  }
  return [lsort -unique $pins]
}

proc output_group {ports} {
  set pins {}
  foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
    set inst [get_cells -of_objects $pin -quiet]
    if {$inst ne "" && [regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# test_mode selects the reset bypass, so it is held low while the groups are
# found, as every mode holds it
set_case_analysis 0 [get_ports test_mode]
set port_groups [dict create \
  stream_input  [input_group {eq_data[*] eq_valid eq_block_start}] \
  stall_input   [input_group fec_stall] \
  reset_input   [input_group rst_n] \
  scan_input    [input_group {scan_in[*]}] \
  stream_output [output_group {fec_soft[*] fec_valid fec_block_start}] \
  scan_output   [output_group {scan_out[*]}]]
unset_case_analysis [get_ports test_mode]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
source $::platform_dir/setRC.tcl

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift the arrivals are read with scan_en free. The gate is transparent
# there, so the clock path is the same one.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set spef_files [glob -nocomplain $spef_dir/*.spef]
# The corner is matched on the file name alone, since the folder's path can
# hold the same letters (signoff)
set corner_files {}
foreach spef_file $spef_files {
  if {[string equal -nocase [file rootname [file tail $spef_file]] $corner]} {
    lappend corner_files $spef_file
  }
}
if {[llength $corner_files] == 1} {
  read_spef [lindex $corner_files 0]
  result parasitics "extracted [lindex $corner_files 0]"
} elseif {[llength $spef_files] == 1} {
  read_spef [lindex $spef_files 0]
  result parasitics "extracted [lindex $spef_files 0]"
} elseif {[llength $spef_files] > 1} {
  result error "cannot tell which of [llength $spef_files] SPEF files serves $corner"
  exit 1
} else {
  estimate_parasitics -placement
  result parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------

# The ends of the ring's scan chain are clocked by ring_clk, whose port
# registers have a bound of their own, so they are counted and left out
set group_arrivals [dict create]
set unique_arrivals [dict create]
dict for {group pins} $port_groups {
  set arrivals {}
  set unclocked {}
  set other_clock 0
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && "clk" ni [lmap clock $clocks {get_full_name $clock}]} {
      incr other_clock
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  dict set group_arrivals $group $arrivals
  foreach entry $arrivals {
    dict set unique_arrivals [lindex $entry 1] [lindex $entry 0]
  }
  result registers $group "[llength $pins], [llength $unclocked] without a clock arrival, $other_clock on another clock"
  if {[llength $unclocked]} {
    result miss "no clock arrives at [llength $unclocked] $group registers, e.g. [lindex $unclocked 0]"
  }
  if {[llength $arrivals] == 0 && $group ne "scan_output"} {
    result error "no $group register on clk"
  }
}

# A register at two ports, such as a scan-input register that samples a
# data port, is counted once
set all_arrivals [lmap {pin arrival} $unique_arrivals {list $arrival $pin}]

# The mean is taken over every flop on clk
set flop_arrivals {}
foreach cell [all_registers -clock clk -edge_triggered] {
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  set arrival [get_property [get_pins -of_objects $cell -filter "is_clock"] arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    lappend flop_arrivals $arrival
  }
}

if {[llength $all_arrivals] == 0 || [llength $flop_arrivals] == 0} {
  result error "no port register or no flop on clk with a clock arrival"
} else {
  set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / double([llength $flop_arrivals])}]

  dict for {group values} $group_arrivals {
    if {![llength $values]} continue
    set values [lsort -real -index 0 $values]
    result arrival $group [format "%d registers, min %.1f max %.1f ps" \
      [llength $values] [lindex $values 0 0] [lindex $values end 0]]
  }

  set over 0
  foreach entry $all_arrivals {
    if {abs([lindex $entry 0] - $mean) > $skew_limit} {
      incr over
    }
  }
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $all_arrivals {
    list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
  }]] 0]
  result skew [format "mean %.1f ps over %d flops, %d port registers, worst %.1f ps from it at %s" \
    $mean [llength $flop_arrivals] [llength $all_arrivals] [lindex $worst 0] [lindex $worst 1]]
  if {$over} {
    result miss [format "%d port registers beyond %.0f ps of the mean, worst %s at %.1f ps" \
      $over $skew_limit [lindex $worst 1] [lindex $worst 0]]
  }
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

set slew_limits {}
foreach file [glob $sdc_dir/*.sdc] {
  foreach line [split [exec cat $file] \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> limit]} {
      lappend slew_limits $limit
    }
  }
}

if {[llength $slew_limits] == 0} {
  result slew "the SDC sets no set_max_transition -clock_path, so clock-path slew is not checked"
} else {
  # The tightest limit is applied to every clock
  set slew_limit [tcl::mathfunc::min {*}$slew_limits]
  set clock_pins 0
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
      if {![sta::is_clock $pin]} continue
      incr clock_pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        incr over
      }
    }
  }
  result slew [format "%d clock-tree pins, worst %.1f ps at %s, limit %s ps" \
    $clock_pins $worst_slew $worst_pin $slew_limit]
  if {$clock_pins == 0} {
    result miss "no clock-tree pin found"
  } elseif {$over} {
    result miss [format "%d clock-tree pins over %s ps" $over $slew_limit]
  }
}

# ----------------------------------------------------------------------------
# Setup slack from the registered stall
# ----------------------------------------------------------------------------

if {$corner eq "ss"} {
  set stall_registers [get_cells -quiet u_control.stall_*]
  if {[llength $stall_registers] == 0} {
    result error "no u_control.stall_* register found"
  } else {
    set ends [find_timing_paths -from $stall_registers -path_delay max -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
      result error "no timed path starts at the stall registers"
    } else {
      set end [lindex [lsort -real -command {apply {{a b} {
        expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}
      }}} $ends] 0]
      set slack [expr {[$end slack] * 1e12}]
      result stall [format "%d registers, worst setup slack %.1f ps to %s" \
        [llength $stall_registers] $slack [get_full_name [[$end path] pin]]]
      if {$slack < 0} {
        result miss [format "setup slack from the registered stall is %.1f ps" $slack]
      }
    }
  }
}

result done
