# ============================================================================
# tree_constraints.tcl
# Constraints and estimates once the clock tree is built
# ============================================================================

# Port budgets follow the mean clock arrival, so the SDC is read with the
# tree in place. The flow leaves scan_en free, so that the scan paths between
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
