# ============================================================================
# final.tcl
# Final database, DEF, netlist and extracted timing
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/tree_constraints.tcl
source flow/report_stage.tcl

read_stage 6_1_fill {ss ff}
global_connect

# Hold and port buffers of the tree stage carry the name of the net they
# drive, and yosys cannot read a netlist where a cell and a net share a name
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "final: $renamed cells renamed away from net names"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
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

read_tree_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/6_final.spef
}
read_tree_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/6_final.spef
}

report_clock_skew -setup
report_clock_skew -hold
report_stage 6_final {ss ff}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/6_final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/6_final_hold.rpt
