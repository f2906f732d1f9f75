# ============================================================================
# eco_extract.tcl
# Extraction and figures of a routed database
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/tree_constraints.tcl
source flow/report_stage.tcl
source flow/eco_route.tcl

set name $::env(ECO_NAME)
read_stage $::env(ECO_INPUT) {ss ff}
read_tree_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wire signatures
# ----------------------------------------------------------------------------

# A net's signature is a CRC of its sorted wire and via shapes, so that it
# does not depend on the order in which the router wrote them. They are taken
# before extraction, which rewrites the wires in memory.
proc wire_signature {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set shapes {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [format %08x [zlib crc32 [lsort $shapes]]]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  dict set signatures [$net getName] [expr {$wire eq "NULL" ? "none" : [wire_signature $wire]}]
}
set file [open $::build_dir/${name}_wires.txt w]
dict for {net signature} $signatures {
  puts $file [list $net $signature]
}
close $file

# Nets rerouted against the input database, new nets included
set figures [dict create]
if {[info exists ::env(ECO_REFERENCE)]} {
  set reference [dict create]
  set file [open $::build_dir/$::env(ECO_REFERENCE)_wires.txt]
  while {[gets $file line] >= 0} {
    dict set reference [lindex $line 0] [lindex $line 1]
  }
  close $file
  set rerouted 0
  set new 0
  set list [open $::report_dir/${name}_rerouted.txt w]
  dict for {net signature} $signatures {
    if {![dict exists $reference $net]} {
      incr new
    } elseif {[dict get $reference $net] eq $signature} {
      continue
    }
    incr rerouted
    puts $list $net
  }
  close $list
  set gone 0
  dict for {net signature} $reference {
    if {![dict exists $signatures $net]} {
      incr gone
    }
  }
  dict set figures nets_rerouted $rerouted
  dict set figures nets_new $new
  dict set figures nets_removed $gone
}

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/$name.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/$name.spef
}
read_tree_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/$name.spef
}

dict set figures setup_ss [format %.2f [sta::worst_slack -corner ss -max]]
dict set figures setup_tns_ss [format %.2f [sta::total_negative_slack -corner ss -max]]
dict set figures hold_ff [format %.2f [sta::worst_slack -corner ff -min]]
dict set figures hold_tns_ff [format %.2f [sta::total_negative_slack -corner ff -min]]
dict set figures slew_misses [sta::max_slew_violation_count]
dict set figures cap_misses [sta::max_capacitance_violation_count]
dict set figures instances [llength [$block getInsts]]
write_figures ${name}_figures $figures

report_stage $name {ss ff}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/${name}_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::report_dir/${name}_hold.rpt
puts "eco_extract: $name $figures"
