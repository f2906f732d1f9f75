# ============================================================================
# cts.tcl
# Clock trees of clk and ring_clk
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_stage 3_4_scan_stitch ss
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]

# The platform's clock wire estimate is an average over all layers. The tree
# is routed on M4 to M7, so it is estimated with M5, whose resistance is
# under half that average.
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, which
# clocks them well ahead of the flops. Each SRAM's clock gate stays on the
# register tree, and the macro is hung on its output once the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend macro_clocks $clock_pin [$clock_pin getNet]
  $clock_pin disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

dict for {clock_pin net} $macro_clocks {
  $clock_pin connect $net
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose
global_connect

write_stage 4_1_cts

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
source flow/report_stage.tcl
report_stage 4_1_cts ss
