# ============================================================================
# report_stage.tcl
# Slack, utilization and clock arrival after a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Clock arrival at register clock pins
# ----------------------------------------------------------------------------

# Arrival of the rising clock edge at a clock pin in ps, midway between its
# early and late values at one corner, as the port budgets count it
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc register_arrivals {clock corner} {
  # Arrivals are read from the timing graph, so it must be up to date
  sta::worst_slack -max
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
    if {![sta::is_clock [sta::find_pin [get_full_name $pin]]]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set instance [get_full_name $cell]
    set arrival [clock_arrival [sta::find_pin [get_full_name $pin]] $clock $corner]
    if {$arrival ne ""} {
      dict set arrivals $instance $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

proc registers_from {ports} {
  set names {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $names]
}

proc registers_to {ports} {
  set names {}
  foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $names]
}

# Registers of one clock at any data port, the reset and scan ports included.
# scan_en and test_mode are held constant in every mode, so they are left out.
proc port_registers {clock} {
  set inputs {}
  foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name ni {clk ring_clk scan_en test_mode}} {
      lappend inputs $name
    }
  }
  set outputs [lmap port [get_ports * -filter "direction == output"] {get_full_name $port}]
  set clocked [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set clocked [get_full_name $cell] 1
  }
  set names {}
  foreach name [concat [registers_from $inputs] [registers_to $outputs]] {
    if {[dict exists $clocked $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc report_stage {name corners} {
  set report [open $::report_dir/$name.rpt w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Slack: setup at the slow corner, hold at the fast one where loaded
  set setup_corner [lindex $corners 0]
  set hold_corner  [lindex $corners end]
  puts $report [format "%-32s %10.1f ps" "setup_wns_$setup_corner" \
    [sta::worst_slack -corner $setup_corner -max]]
  puts $report [format "%-32s %10.1f ps" "setup_tns_$setup_corner" \
    [sta::total_negative_slack -corner $setup_corner -max]]
  foreach corner $corners {
    puts $report [format "%-32s %10.1f ps" "hold_wns_$corner" \
      [sta::worst_slack -corner $corner -min]]
    puts $report [format "%-32s %10.1f ps" "hold_tns_$corner" \
      [sta::total_negative_slack -corner $corner -min]]
  }

  # Area
  set core [$block getCoreArea]
  set cell_area 0.0
  set macro_area 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $report [format "%-32s %10.1f um2" "cell_area" $cell_area]
  puts $report [format "%-32s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $report [format "%-32s %10d" "instances" [llength [$block getInsts]]]

  # Clock arrival, skew and port registers, per corner
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set port_groups [dict create \
      clk      [dict create \
                  input_register  [registers_from {eq_data[*] eq_valid eq_block_start}] \
                  stall_register  [registers_from fec_stall] \
                  output_register [registers_to {fec_soft[*] fec_valid fec_block_start}] \
                  reset_register  [registers_from rst_n] \
                  scan_in_register  [registers_from {scan_in[*]}] \
                  scan_out_register [registers_to {scan_out[*]}] \
                  all_port_register [port_registers clk]] \
      ring_clk [dict create \
                  ring_input      [registers_from {ring_in_data[*] ring_in_frame}] \
                  ring_output     [registers_to {ring_out_data[*] ring_out_frame}]]]
    foreach corner $corners {
      dict for {clock groups} $port_groups {
        set arrivals [register_arrivals $clock $corner]
        set values [dict values $arrivals]
        set average [mean $values]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $report [format "%-32s %10.1f ps (%d registers)" "${clock}_mean_arrival_$corner" $average [llength $values]]
        puts $report [format "%-32s %10.1f ps (%.1f to %.1f)" "${clock}_skew_$corner" [expr {$high - $low}] $low $high]
        dict for {group registers} $groups {
          set deviations {}
          foreach register $registers {
            if {[dict exists $arrivals $register]} {
              lappend deviations [expr {[dict get $arrivals $register] - $average}]
            }
          }
          if {![llength $deviations]} {
            puts $report [format "%-32s %10s" "${group}_offset_$corner" "none"]
            continue
          }
          set worst 0.0
          set outside 0
          foreach deviation $deviations {
            if {abs($deviation) > abs($worst)} {
              set worst $deviation
            }
            if {abs($deviation) > $::port_skew_limit} {
              incr outside
            }
          }
          puts $report [format "%-32s %10.1f ps (%d of %d over %g ps, %.1f to %.1f)" "${group}_offset_$corner" \
            $worst $outside [llength $deviations] $::port_skew_limit \
            [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations]]
        }
      }
    }
  }
  close $report
  puts [exec cat $::report_dir/$name.rpt]
}
