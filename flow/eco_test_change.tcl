# ============================================================================
# eco_test_change.tcl
# Scripted hold buffers and resized drivers for the ECO test
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/tree_constraints.tcl
source flow/eco_route.tcl

read_stage 5_2_detail_route {ss ff}
read_tree_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/5_3_eco_before.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Drivers to resize
# ----------------------------------------------------------------------------

# The last combinational cell of each of the worst setup paths at SS takes
# the next wider cell of its function that the flow may use
proc usable {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set resizes [dict create]
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 50 \
                -endpoint_path_count 1] {
  if {[dict size $resizes] >= $eco_test_resizes} break
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  if {[dict exists $registers [get_full_name $cell]]} continue
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [dict exists $resizes [$inst getName]]} continue
  set master [$inst getMaster]
  if {![regexp {^(\w+?)x\d+(?:p\d+)?_(ASAP7_75t_\w+)$} [$master getName] -> function flavour]} continue
  set best ""
  foreach library [$db getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x\\d+(?:p\\d+)?_${flavour}\$" $name] || ![usable $name]} continue
      if {[$candidate getWidth] <= [$master getWidth]} continue
      if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  if {$best ne ""} {
    dict set resizes [$inst getName] [list $cell [$best getName]]
  }
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

set pins [hold_endpoints $eco_test_buffers 1e30]
set buffers [insert_hold_buffers $block $pins]
dict for {name resize} $resizes {
  lassign $resize cell master
  replace_cell $cell $master
  puts "eco_test_change: $name resized to $master"
}
puts "eco_test_change: $buffers hold buffers, [dict size $resizes] drivers resized"

set changes [finish_changes $block $cells_before $nets_before]
dict set changes endpoint_buffers $buffers
dict set changes routed 1
write_stage 5_3_eco_placed
write_figures 5_3_eco_changes $changes
