# ============================================================================
# eco.tcl
# Repair round on the routed and filled database
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/tree_constraints.tcl
source flow/report_stage.tcl

read_stage 6_routed {ss ff}
read_tree_constraints

# Sign-off's extracted parasitics where they were copied in, else the
# global route's estimate once it exists
set spef_dir $::build_dir/parasitics
set spef_loaded 1
foreach {corner tag} {ss SS ff FF} {
  if {![file exists $spef_dir/$tag.spef]} {
    set spef_loaded 0
  }
}
if {$spef_loaded} {
  foreach {corner tag} {ss SS ff FF} {
    read_spef -corner $corner $spef_dir/$tag.spef
  }
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Fillers are removed and placed again, so they are left out of the counts
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

if {$spef_loaded} {
  report_stage 6_routed {ss ff}
}

# ----------------------------------------------------------------------------
# Instance names
# ----------------------------------------------------------------------------

# The tree's delay buffers share their names with nets, which a Verilog
# reader refuses, so the cells take a name of their own
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  if {![regexp {^(.*_delay)_(\d+)$} $name -> stem number]} {
    error "eco: instance $name shares its name with a net"
  }
  set new_name ${stem}_buf_$number
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
    error "eco: $new_name is taken"
  }
  $inst rename $new_name
  dict set cells_before $new_name [dict get $cells_before $name]
  dict unset cells_before $name
  incr renamed
}
puts "eco: $renamed instances renamed"

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
if {!$spef_loaded} {
  estimate_parasitics -global_routing
  report_stage 6_routed {ss ff}
}

# ----------------------------------------------------------------------------
# Reset port buffers
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set port_buffer BUFx2_ASAP7_75t_L
foreach port {rst_n ring_rst_n} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net $port -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Leaf nets that reach distant registers get a buffer at the registers. The
# clock pin limit of 60 ps holds at TT, where these pins read about 15% below
# their SS slew, so 70 ps at SS selects them.
set clock_pin_slew 70
set clock_buffer   BUFx12_ASAP7_75t_L
sta::worst_slack -max
set far_leaves [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property $pin slew_max] > $clock_pin_slew} {
    set leaf [get_nets -of_objects $pin]
    dict set far_leaves [[sta::sta_to_db_net $leaf] getName] $leaf
  }
}
dict for {name leaf} $far_leaves {
  set net [$block findNet $name]
  set count 0
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr count
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  insert_buffer -net $leaf -buffer_cell $clock_buffer \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] \
    -buffer_name ${name}_near_buffer -net_name ${name}_near
  puts "eco: $name buffered at its $count registers"
}

# The clock gates stay ICGx1, so a gate whose output slew nears the limit
# drives its macro or registers through a buffer beside it
set gate_slew    288
set gate_buffer  BUFx4_ASAP7_75t_L
foreach pin [get_pins */GCLK] {
  if {[get_property $pin slew_max] <= $gate_slew} continue
  set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  regsub -all {[.\[\]]} [$gate getName] _ stem
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $gate_buffer -location [list $x $y] \
    -buffer_name ${stem}_gclk_buffer -net_name ${stem}_gclk_buffered
  puts "eco: [get_full_name $pin] buffered"
}

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

set eco_setup_margin 5
set eco_hold_margin  10

repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $now} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts [format "eco: %d added, %d removed, %d resized, %d moved, %d renamed cells" \
  $added $removed $resized $moved $renamed]
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental

detailed_route \
  -output_drc $::report_dir/6_eco_route_drc.rpt \
  -output_maze $::report_dir/6_eco_route_maze.log \
  -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 \
  -verbose 1
check_antennas -report_file $::report_dir/6_eco_antennas.rpt

set violations 0
set drc_report [open $::report_dir/6_eco_route_drc.rpt]
while {[gets $drc_report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc_report
puts "eco: $violations routing violations"

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect

# Instance and net names must stay apart for every Verilog reader
set clashes 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    incr clashes
  }
}
if {$clashes} {
  error "eco: $clashes instances share their name with a net"
}

write_stage 6_final
write_def $::build_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::build_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/6_final.spef
}

report_clock_skew -setup
report_clock_skew -hold
report_stage 6_final {ss ff}
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/6_final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/6_final_hold.rpt

set report [open $::report_dir/6_eco.rpt w]
foreach {label value} [list cells_added $added cells_removed $removed cells_resized $resized \
                         cells_moved $moved cells_renamed $renamed nets_rerouted $destroyed \
                         route_drc_violations $violations] {
  puts $report [format "%-32s %10d" $label $value]
}
close $report
