# ============================================================================
# repair_place.tcl
# Electrical and setup repair after global placement
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_stage 3_1b_spare_cells ss
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew, capacitance, fanout and ties
# ----------------------------------------------------------------------------

# The reset pins meet the synchronizers and the test bypass, not a register,
# so each gets an input buffer at its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {rst_n ring_rst_n} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net $port -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
report_worst_slack -max
report_tns

# New buffers and ties join the supply nets
global_connect

write_stage 3_2_repair
