# ============================================================================
# eco_apply.tcl
# Timing repair on the routed database with its SPEF
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/tree_constraints.tcl
source flow/eco_route.tcl

# A round reads the routed database and the SPEF extracted from it: the
# detailed route's in the first round, the previous round's in the next
read_stage $::env(ECO_INPUT) {ss ff}
read_tree_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/$::env(ECO_SPEF).spef
}
read_tree_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/$::env(ECO_SPEF).spef
}
set block [ord::get_db_block]
set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup by threshold voltage
# ----------------------------------------------------------------------------

# A swap keeps the outline and pins, so its wires stand
if {[sta::worst_slack -corner ss -max] < $eco_setup_target} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_moves \
    -match_cell_footprint -max_utilization $max_utilization
}

# ----------------------------------------------------------------------------
# Hold by buffers
# ----------------------------------------------------------------------------

# The resizer can leave a few endpoints (RSZ-0064), which get a buffer each
set hold_buffers 0
if {[sta::worst_slack -corner ff -min] < $eco_hold_target} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $hold_buffer_percent
  # The resizer ends on its own estimate of the wires, which can read a miss
  # as met: on run recovery-1's routed database it read +3.1 ps at
  # u_control.stall_west, where the extraction reads -0.6 ps, and changed
  # nothing. The endpoints left are found on the extracted wires again.
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/$::env(ECO_SPEF).spef
  }
  set left [hold_endpoints $eco_hold_buffer_limit $eco_hold_target]
  set hold_buffers [insert_hold_buffers $block $left]
  puts "eco_apply: $hold_buffers endpoints buffered after hold repair"
}

# ----------------------------------------------------------------------------
# Setup by sizing
# ----------------------------------------------------------------------------

if {[sta::worst_slack -corner ss -max] < $eco_setup_target} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_resize_moves \
    -max_utilization $max_utilization
}

# ----------------------------------------------------------------------------
# Placement and checkpoint
# ----------------------------------------------------------------------------

set changes [finish_changes $block $cells_before $nets_before]
dict set changes endpoint_buffers $hold_buffers

# With no wire destroyed the database is final, and routing is skipped
if {[dict get $changes wires_destroyed] == 0 && [dict get $changes cells_added] == 0} {
  write_stage 5_3_eco
  dict set changes routed 0
} else {
  write_stage 5_3_eco_placed
  dict set changes routed 1
}
write_figures 5_3_eco_changes $changes
