# ============================================================================
# settings.tcl
# Floorplan, power grid and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The synthesized netlist holds about 7,600 um2 of cells and the macros take
# 5,770 um2, so 54% needs about 24,800 um2. The nearest core at exactly 1.5:1
# whose height is a multiple of 2.16 um (see the margins) is 129.6 x 194.4 um,
# or 25,194 um2 at a starting utilization of 53.1%.
set core_width          129.6
set core_height         194.4
set target_utilization  0.54

# Macro pins land on M4 tracks only at multiples of 0.048 um. A margin of
# 2.16 um is a multiple of that pitch and of the row height, so macros can be
# flush with both core edges. The die is 132.516 x 198.72 um (1.4996:1).
set core_margin_x       1.458
set core_margin_y       2.16

set store_west_offset   21.6
set store_channel       20.0
set bank_gap            2.016
set macro_halo          1.0
set min_row_width       14.0

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

set pin_layer_west_east M4
set pin_layer_south     M5
set signal_layers       M2-M7
set clock_layers        M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set rail_pitch          0.54
set strap_m5_width      0.12
set strap_m5_spacing    0.072
set strap_m5_pitch      5.4
set strap_m5_offset     1.0
set mesh_width          1.6
set mesh_spacing        1.6
set mesh_pitch          10.8
set mesh_offset         5.4

# Links of 0.544 um stay under the M6 and M7 width limit of 0.64 um and are
# centred under the mesh straps
set link_width          0.544
set link_spacing        [expr {$mesh_width + $mesh_spacing - $link_width}]
set link_offset         [expr {$mesh_offset + ($mesh_width - $link_width) / 2}]

# pdngen's default via arrays break the V5 to V7 and V8 spacing rules
set cut_pitch_links     0.078
set cut_pitch_m8_m9     0.114

# ----------------------------------------------------------------------------
# Taps and placement
# ----------------------------------------------------------------------------

set tap_distance        25
set place_density       0.65
set place_padding       1
set tie_separation      5

# Clock gates stay as instantiated. Scan flops may be resized.
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group sits in each tile of a square grid centred on the core. A tile
# that is mostly macro gets none, since its neighbours reach its rows.
set spare_prefix          spare
set spare_pitch           19.44
set spare_min_row_share   0.25
set spare_reach           25

# Function, cell, tie level and row offset from the group's centre row. The
# library has no MUX2, so AO22x1 stands in for one, with the group's
# inverter on the select. Inputs are tied at the level at which the cell
# leaks least in the LVT TT Liberty. The flop's clock and data are held low.
set spare_cells {
  dff      DFFHQNx1_ASAP7_75t_L  low   1
  xor2     XOR2x1_ASAP7_75t_L    high  1
  ao22     AO22x1_ASAP7_75t_L    high  1
  tiehi    TIEHIx1_ASAP7_75t_L   -     0
  tielo    TIELOx1_ASAP7_75t_L   -     0
  nand2    NAND2x1_ASAP7_75t_L   low   0
  nor2     NOR2x1_ASAP7_75t_L    high  0
  aoi21    AOI21x1_ASAP7_75t_L   high  0
  oai21    OAI21x1_ASAP7_75t_L   low   0
  inv_x1   INVx1_ASAP7_75t_L     high  -1
  inv_x4   INVx4_ASAP7_75t_L     high  -1
  buf_x2   BUFx2_ASAP7_75t_L     low   -1
  buf_x4   BUFx4_ASAP7_75t_L     low   -1
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin        0
set max_utilization     70
set port_buffer         BUFx2_ASAP7_75t_L

# Repair aims below the slew and capacitance limits, because the estimates
# read low against extraction on long scan and clock-gate nets
set slew_margin         20
set cap_margin          10

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set core_scan_chains            15
set ring_scan_chains            1
set first_stage_pattern         {\.stage1\M}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_estimate_layer        M5
set clock_root_buffer           BUFx12_ASAP7_75t_L
set clock_buffers               {BUFx12_ASAP7_75t_L}
set clock_cluster_size          20
set clock_cluster_diameter      50
set leaf_span_limit             {ring_clk 50}
set port_skew_limit             30
set leaf_balance_rounds         6
set leaf_balance_percentile     {clk 0.5 ring_clk 0.9}
set leaf_balance_tolerance      15
set port_balance_rounds         4
set port_balance_target         15
set clock_delay_buffer          BUFx4_ASAP7_75t_L
set clock_leaf_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_chain_buffer          BUFx2_ASAP7_75t_L

# Clock pin slew is limited to 60 ps at TT. Routed, a pin read 6% above the
# flow's SS estimate at the end of the tree stage (59.8 ps for 56.4 in run
# route-4), so leaves are buffered from 50 ps in that estimate. Clock gate
# outputs are held well under the 320 ps pin limit.
set leaf_slew_limit             50
set gate_slew_limit             150

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Margins on the estimates cover the change to extracted parasitics. From
# the tree repair estimate to sign-off, hold slack at FF fell by more than
# 13 ps on 1% of the data endpoints and by more than 10 ps on 1% of the scan
# inputs, and by 5 ps or less on 95% of both (run route-8). The margins below
# leave those few to the global route stage, which repairs on routed
# estimates, and to the routed repair stage.
set tree_setup_margin           10
set hold_margin                 10
set scan_hold_margin            5
set hold_repair_rounds          6
set hold_buffer_cell            HB4xp67_ASAP7_75t_R
set hold_buffer_percent         25
set port_hold_margin            10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment            0.25
set route_layer_adjustments     {M2 0.5 M3 0.3}
set route_congestion_iterations 50
set route_end_iteration         64

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

# Threshold-voltage swaps come first, since they keep every outline and pin.
# Hold buffers and resized cells follow only where swaps cannot reach, and
# their nets are rerouted. The small margins cover the difference between
# the flow's extraction and sign-off's.
set eco_setup_target            0
set eco_setup_margin            3
set eco_moves                   vt_swap
set eco_resize_moves            vt_swap,sizeup
set eco_hold_target             0
set eco_hold_margin             3
set eco_hold_buffer             BUFx2_ASAP7_75t_R
set eco_hold_buffer_limit       40
set eco_route_attempts          3
set eco_rounds                  3

# Wires on these layers within the margin of a new, moved or resized cell
# are rerouted with the cell's own nets
set eco_clear_layers            {M1 V1 M2}
set eco_clear_margin            0.054

# Scripted change of the ECO test, and its bound on rerouted nets per new or
# resized cell
set eco_test_buffers            20
set eco_test_resizes            3
set eco_test_nets_per_cell      10

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The filler placer matches each gap to the implant of the cells beside it,
# so every threshold voltage needs its own fillers
set fill_cells                  {FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                                 FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                                 FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set image_width                 600
