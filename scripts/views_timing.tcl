# ============================================================================
# views_timing.tcl
# Port timing of the flat block or of its Liberty model
# ============================================================================

# Runs in openroad for the flat block and in sta for the model
set side   $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)

# The SDC sets globals of its own, so these names must differ from its names
set checked_clk_inputs  {eq_data[*] eq_valid eq_block_start fec_stall}
set checked_clk_outputs {fec_soft[*] fec_valid fec_block_start}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend checked_clk_inputs  "scan_in\[$chain\]"
  lappend checked_clk_outputs "scan_out\[$chain\]"
}
set checked_ring_inputs  {ring_in_data[*] ring_in_frame scan_in[15]}
set checked_ring_outputs {ring_out_data[*] ring_out_frame scan_out[15]}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

# The driving cells of the SDC are left out, exactly as when the model is
# written, so that both sides see an ideal edge at every port
if {$side eq "flat"} {
  source flow/load.tcl
  read_stage 6_final $corner
  read_spef -corner $corner $::env(VIEWS_SPEF)

  rename set_driving_cell project_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  rename set_driving_cell {}
  rename project_set_driving_cell set_driving_cell
}

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------

# The wrapper has the block's own ports and only the model's libraries, the
# early one for min analysis. Every clocked input arrives at zero, so its
# slack is its required time.
if {$side eq "model"} {
  read_liberty -max $::env(VIEWS_LIB)
  if {[info exists ::env(VIEWS_EARLY_LIB)]} {
    read_liberty -min $::env(VIEWS_EARLY_LIB)
  }
  set model [sta::find_liberty_cell cuitzeo_mnc]
  if {$model eq "NULL"} {
    error "views_timing: $::env(VIEWS_LIB) has no cell cuitzeo_mnc"
  }

  set names {}
  set declarations {}
  set connections {}
  set supplies {}
  set ports [$model liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    if {[$port is_pwr_gnd]} {
      lappend supplies $name [sta::liberty_port_direction $port]
      continue
    }
    set range ""
    if {[$port is_bus]} {
      regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb
      set range "\[$msb:$lsb\] "
    }
    lappend names $name
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish

  set wrapper [file rootname $output].v
  set stream [open $wrapper w]
  puts $stream "module views_top ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  cuitzeo_mnc u_block (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design views_top

  # Ports and arcs as read back, one line per port bit
  set bits {}
  set ports [$model liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] name]
      }
      $members finish
    } else {
      lappend bits [$port name]
    }
  }
  $ports finish

  set arc_stream [open [file rootname $output]_arcs.tsv w]
  puts $arc_stream [join {port direction clock arcs} \t]
  foreach bit $bits {
    set pin [get_pins u_block/$bit]
    set arcs {}
    with_output_to_variable edges [list report_edges -to $pin]
    foreach line [split $edges \n] {
      if {[regexp {^(\S+) -> \S+ (setup|hold|Reg Clk to Q)$} $line -> from role]} {
        lappend arcs "[string map {{Reg Clk to Q} clock_to_output} $role]:$from"
      }
    }
    set clock [get_property [get_lib_pins [get_name [$model liberty_library]]/cuitzeo_mnc/$bit] is_register_clock]
    puts $arc_stream [join [list $bit [get_property $pin direction] $clock [join [lsort $arcs] ,]] \t]
  }
  foreach {name direction} $supplies {
    puts $arc_stream [join [list $name $direction 0 ""] \t]
  }
  close $arc_stream

  create_clock -name clk      -period 846   [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_uncertainty -setup 25  [get_clocks clk]
  set_clock_uncertainty -hold  8   [get_clocks clk]
  set_clock_uncertainty -setup 300 [get_clocks ring_clk]
  set_clock_uncertainty -hold  8   [get_clocks ring_clk]
  set_propagated_clock [all_clocks]
  set_load 10 [all_outputs]

  set_input_delay  0 -clock clk      [get_ports $checked_clk_inputs]
  set_input_delay  0 -clock ring_clk [get_ports $checked_ring_inputs]
  set_output_delay 0 -clock clk      [get_ports $checked_clk_outputs]
  set_output_delay 0 -clock ring_clk [get_ports $checked_ring_outputs]
}

# ----------------------------------------------------------------------------
# Figures by port
# ----------------------------------------------------------------------------

# Arrival at a port from its clock's edge at zero, in ps. Both corners of
# a min or max search are folded into the worst of that side.
proc port_arrival {port transition side} {
  set vertex [lindex [[sta::find_pin $port] vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  set worst ""
  while {[$paths has_next]} {
    set path [$paths next]
    set time [sta::time_sta_ui [$path arrival]]
    if {$worst eq "" || ($side eq "max" ? $time > $worst : $time < $worst)} {
      set worst $time
    }
  }
  $paths finish
  return $worst
}

set stream [open $output w]
puts $stream [join {corner side port figure transition value} \t]
proc figure {port name transition value} {
  if {$value eq "" || [string match "*INF*" $value]} return
  puts $::stream [join [list $::corner $::side $port $name $transition [format %.3f $value]] \t]
}

set input_ports {}
foreach pattern [concat $checked_clk_inputs $checked_ring_inputs] {
  lappend input_ports {*}[get_ports $pattern]
}
set output_ports {}
foreach pattern [concat $checked_clk_outputs $checked_ring_outputs] {
  lappend output_ports {*}[get_ports $pattern]
}

# Loads and input transitions of the comparison. Loads and transitions off
# the axes of the model's tables test the interpolation between points.
set check_loads       {5 7 10 14 20 28 40}
set check_transitions {15 60}

# Capacitance of each input pin, the whole net behind it on the flat side,
# where the larger of the rise and fall figures is taken as in the model
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$side eq "flat"} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    with_output_to_variable net_report [list report_net -digits 5 [$net getName]]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $net_report -> low high]} {
      error "views_timing: no total capacitance in the net report of $name"
    }
    set capacitance [expr {$high eq "" ? $low : $high}]
  } else {
    set capacitance [get_property [get_lib_pins [get_name [$model liberty_library]]/cuitzeo_mnc/$name] capacitance]
  }
  figure $name capacitance - $capacitance
}

# Setup and hold at the inputs, first with an ideal edge at every input as
# when the model is written, then at each input transition
proc input_figures {suffix} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port $::input_ports {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set setup_slack [get_property $port slack_max_$transition]
      set hold_slack  [get_property $port slack_min_$transition]
      if {$::side eq "flat"} {
        set late  [port_arrival $name $transition max]
        set early [port_arrival $name $transition min]
        figure $name arrival_max$suffix $transition $late
        figure $name arrival_min$suffix $transition $early
        if {$late ne "" && ![string match "*INF*" $setup_slack]} {
          figure $name setup_required$suffix $transition [expr {$late + $setup_slack}]
        }
        if {$early ne "" && ![string match "*INF*" $hold_slack]} {
          figure $name hold_required$suffix $transition [expr {$early - $hold_slack}]
        }
      } else {
        figure $name setup_required$suffix $transition $setup_slack
        if {![string match "*INF*" $hold_slack]} {
          figure $name hold_required$suffix $transition [expr {-$hold_slack}]
        }
      }
    }
  }
}

input_figures ""
foreach input_transition $check_transitions {
  set_input_transition $input_transition [all_inputs -no_clocks]
  input_figures @${input_transition}ps
}
set_input_transition 0 [all_inputs -no_clocks]

# Clock to output and output transition at each load. On the flat side a
# load set after the SPEF is read does not reach the reduced parasitics of
# the net, so the SPEF is read again at every load.
foreach load $check_loads {
  set_load $load $output_ports
  if {$side eq "flat"} {
    read_spef -corner $corner $::env(VIEWS_SPEF)
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port $output_ports {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      figure $name clock_to_output_max@${load}fF $transition [port_arrival $name $transition max]
      figure $name clock_to_output_min@${load}fF $transition [port_arrival $name $transition min]
      figure $name transition_max@${load}fF $transition [get_property $port slew_max_$transition]
      figure $name transition_min@${load}fF $transition [get_property $port slew_min_$transition]
    }
  }
}
close $stream
puts "views_timing: $side figures at $corner written to $output"
