# ============================================================================
# tree_constraints.tcl
# Constraints and estimates once the clock tree is built
# ============================================================================

# Port budgets follow the mean clock arrival, so the SDC is read with the
# tree in place. It takes as reference the register nearest the mean in the
# timing it is read with, so a stage reads it again once parasitics are
# estimated or extracted. Read on the bare tree, it chose a register 40 ps
# ahead of the estimated mean at SS, which made the input ports 40 to 70 ps
# early for hold and cost about 560 hold buffers. The flow leaves scan_en free, so that the scan paths between
# flops get their hold repair. Signoff holds it by case analysis in each mode.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  unset_case_analysis [get_ports scan_en]
  set_wire_rc -clock -layer $::clock_estimate_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use [get_lib_cells $::dont_use_cells]
}

# The block is timed again at the top from its model or flat, where hold at
# the input ports can read a few ps worse. The repair stages see those inputs
# arrive early by the port hold margin, which sign-off does not.
proc tighten_input_hold {} {
  set reference [at_mean_arrival clk]
  set_input_delay {*}$reference -min [expr {-$::port_hold_margin}] \
    [get_ports {eq_data[*] eq_valid eq_block_start fec_stall}]
}

# Scan links are mostly short nets between flops of one leaf, whose hold
# slack moves less than that of data paths from the tree repair estimate to
# sign-off, so they are repaired to a smaller margin. The first pass leaves
# the scan inputs out.
#
# The hold cell is a delay cell, which gives about 2.6 times the delay of
# BUFx2 for 1.4 times its area. It is freed from the dont-use list for the
# hold repair alone. It is too weak for a long net with several loads, such
# as the fec_stall input to its four registers, so the endpoints it leaves
# are repaired once more with the resizer's own buffer.
proc repair_hold {} {
  set hold_cells [get_lib_cells */$::hold_buffer_cell]
  set scan_inputs [get_pins -hierarchical */SI]
  set_false_path -hold -to $scan_inputs
  repair_hold_cells $::hold_margin $hold_cells
  unset_path_exceptions -hold -to $scan_inputs
  repair_hold_cells $::scan_hold_margin $hold_cells
}

proc repair_hold_cells {margin hold_cells} {
  unset_dont_use $hold_cells
  repair_hold_rounds $margin
  set_dont_use $hold_cells
  repair_hold_rounds $margin
}

# The resizer ends its hold loop after a pass in which it took a buffer back
# out, since its buffer count restarts at zero there, and so it can stop
# with hundreds of endpoints unrepaired. It is called again until a call
# adds no hold buffer.
proc repair_hold_rounds {margin} {
  for {set round 0} {$round < $::hold_repair_rounds} {incr round} {
    set before [hold_buffer_count]
    repair_timing -hold -hold_margin $margin -max_utilization $::max_utilization \
      -max_buffer_percent $::hold_buffer_percent
    set added [expr {[hold_buffer_count] - $before}]
    puts [format "repair_hold: margin %g ps, round %d, %d hold buffers added, hold slack %.1f ps" \
      $margin $round $added [sta::worst_slack -min]]
    if {$added <= 0} break
  }
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
