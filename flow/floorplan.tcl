# ============================================================================
# floorplan.tcl
# Outline, macros, keep-outs and pins
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_lefs
read_libraries ss
read_verilog $::build_dir/1_synth.v
link_design cuitzeo_mnc
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$core_margin_x + $core_width}]
set core_top    [expr {$core_margin_y + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}]]
set report [open $::report_dir/floorplan.rpt w]
puts $report [format "cell_area_um2         %.1f" $cell_area]
puts $report [format "macro_area_um2        %.1f" $macro_area]
puts $report [format "core_area_um2         %.1f" $core_area]
puts $report [format "starting_utilization  %.4f" $utilization]
close $report

# ----------------------------------------------------------------------------
# Store macros
# ----------------------------------------------------------------------------

# Three bank rows flush with the north edge, bank 0 lowest. The lo column is
# mirrored so that its M4 pins face east into the channel, and the hi column
# faces west.
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# place_macro puts the pins on tracks. A shift from the requested origin
# would break the flush edges, so it stops the stage.
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set placed_x [expr {[$box xMin] / double($dbu)}]
  set placed_y [expr {[$box yMin] / double($dbu)}]
  if {abs($placed_x - $x) > 0.0005 || abs($placed_y - $y) > 0.0005} {
    error "floorplan: [$inst getName] went to ($placed_x, $placed_y), not ($x, $y)"
  }
}

set store_macros [find_macros fakeram_256x64]
if {[llength $store_macros] != 6} {
  error "floorplan: expected 6 fakeram_256x64 instances, found [llength $store_macros]"
}
set store_master [[lindex $store_macros 0] getMaster]
set store_width  [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]

# Column edges on a multiple of the site and M5 pitches (0.432 um)
set lo_x [expr {0.432 * round(($core_left + $store_west_offset) / 0.432)}]
set hi_x [expr {$lo_x + $store_width + $store_channel}]

foreach inst $store_macros {
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_(lo|hi)\.} [$inst getName] -> bank half]} {
    error "floorplan: cannot tell bank and half of [$inst getName]"
  }
  set y [expr {$core_top - (3 - $bank) * $store_height - (2 - $bank) * $bank_gap}]
  if {$half eq "lo"} {
    place_macro_at $inst $lo_x $y MY
  } else {
    place_macro_at $inst $hi_x $y R0
  }
}

# ----------------------------------------------------------------------------
# History macro
# ----------------------------------------------------------------------------

# Flush with the south edge below the lo column, mirrored so that its pins
# face east towards the window unit
set history_macros [find_macros fakeram7_64x256]
if {[llength $history_macros] != 1} {
  error "floorplan: expected 1 fakeram7_64x256 instance, found [llength $history_macros]"
}
place_macro_at [lindex $history_macros 0] $lo_x $core_bottom MY

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Abutted bank rows would put opposite M4 supply stripes 0.048 um apart, so
# the rows stand apart under hard blockages
foreach bank {0 1} {
  set gap_bottom [expr {$core_top - (3 - $bank) * $store_height - (2 - $bank) * $bank_gap + $store_height}]
  set gap_top    [expr {$gap_bottom + $bank_gap}]
  foreach x [list $lo_x $hi_x] {
    create_blockage -region [list $x $gap_bottom [expr {$x + $store_width}] $gap_top]
  }
}

# Rows are cut around each macro with its halo, and any row left shorter
# than a tap-covered run is removed
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spread a list of pins evenly along one die edge, in the order given
suppress_message PPL 70
proc place_edge_pins {names edge layer} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set length [expr {$edge eq "south" ? $width : $height}]
  set margin [expr {0.05 * $length}]
  set pitch  [expr {($length - 2 * $margin) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [expr {$margin + ($index + 0.5) * $pitch}]
    switch $edge {
      west  { set location [list 0 $position];      set size {0.24 0.024} }
      east  { set location [list $width $position]; set size {0.24 0.024} }
      south { set location [list $position 0];      set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West: samples, symbol 0 at the south end, controls between symbols 5 and 6
set west_pins [concat [bus_bits eq_data 0 47] {eq_valid eq_block_start} [bus_bits eq_data 48 95]]
place_edge_pins $west_pins west $pin_layer_west_east

# East: soft bits in the same order, stream controls in the middle
set east_pins [concat [bus_bits fec_soft 0 59] {fec_valid fec_block_start fec_stall} \
                 [bus_bits fec_soft 60 119]]
place_edge_pins $east_pins east $pin_layer_west_east

# South: scan inputs, ring input side, clocks and resets, ring output side,
# scan outputs, west to east
set south_pins [concat [bus_bits scan_in 0 15] {scan_en test_mode ring_rst_n ring_in_frame} \
                  [bus_bits ring_in_data 0 7] {ring_clk clk rst_n ring_out_frame} \
                  [bus_bits ring_out_data 0 7] [bus_bits scan_out 0 15]]
place_edge_pins $south_pins south $pin_layer_south

set placed_pins [llength [concat $west_pins $east_pins $south_pins]]
set all_pins [llength [$block getBTerms]]
if {$placed_pins != $all_pins} {
  error "floorplan: placed $placed_pins pins of $all_pins"
}

write_stage 2_1_floorplan
