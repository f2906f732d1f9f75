# ============================================================================
# repair_cts.tcl
# Port register balance and timing repair after the tree
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/report_stage.tcl

read_stage 4_1_cts {ss ff}

# Port budgets follow the mean clock arrival, so the SDC is read with the
# tree in place
set ::clock_tree_built 1

# The flow leaves scan_en free, so that the scan paths between flops get
# their hold repair here. Signoff holds it by case analysis in each mode.
proc read_flow_constraints {} {
  read_constraints
  unset_case_analysis [get_ports scan_en]
  set_wire_rc -clock -layer $::clock_estimate_layer
}

read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port register balance
# ----------------------------------------------------------------------------

# Registers on the stream ports that are clocked early against the mean get
# a delay buffer on their clock pins, one per leaf net and round. A late
# register would need an earlier tap and is only reported.
set port_registers [concat \
  [registers_from {eq_data[*] eq_valid eq_block_start}] \
  [registers_from fec_stall] \
  [registers_to {fec_soft[*] fec_valid fec_block_start}]]

for {set round 0} {$round < $port_balance_rounds} {incr round} {
  set arrivals [register_arrivals clk ss]
  set average  [mean [dict values $arrivals]]
  set early [dict create]
  foreach register $port_registers {
    if {![dict exists $arrivals $register]} continue
    set offset [expr {[dict get $arrivals $register] - $average}]
    if {$offset < -$port_balance_target} {
      set clock_pin [sta::find_pin $register/CLK]
      dict lappend early [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
  }
  if {![dict size $early]} break
  dict for {net pins} $early {
    insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets $net] -load_pins $pins \
      -buffer_name port_delay_${round} -net_name port_delay_${round}
  }
  puts "repair_cts: round $round delayed [llength [concat {*}[dict values $early]]] port registers on [dict size $early] nets"
  detailed_placement
  estimate_parasitics -placement
}

# The reference registers of the port budgets move with the new buffers
read_flow_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair at both corners
# ----------------------------------------------------------------------------

repair_design -max_utilization $max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
  -max_buffer_percent $hold_buffer_percent

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 4_2_repair_cts

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage 4_2_repair_cts {ss ff}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/4_2_repair_cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/4_2_repair_cts_hold.rpt
