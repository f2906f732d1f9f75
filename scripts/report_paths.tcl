# ============================================================================
# report_paths.tcl
# Worst paths, port group slack and port clocks
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/report_stage.tcl

set database [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "build/flow/6_final.odb"}]
set spef     $::env(PATHS_SPEF)
set corner   $::env(PATHS_CORNER)
set mode     [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]

# The SDC picks its reference registers from the extracted tree, and the
# parasitics are read again once its loads are set, as sign-off does
read_db $database
read_libraries $corner
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef

# Units that a path crosses, from the register names along it
proc path_units {path_end} {
  set units {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit] && $unit ni $units} {
      lappend units $unit
    }
  }
  return [join $units ,]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Five a path group are found, and the five worst of all are kept
foreach {side label} {max setup min hold} {
  set ranked {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    lappend ranked [list [$path slack] $path]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
    set path [lindex $entry 1]
    puts [format "PATH %s %s %s %.1f ps from %s to %s via %s" $mode $corner $label \
      [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [path_units $path]]
  }
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set groups {
  eq_inputs    {from {eq_data[*] eq_valid eq_block_start}}
  stall_input  {from fec_stall}
  fec_outputs  {to {fec_soft[*] fec_valid fec_block_start}}
  ring_inputs  {from {ring_in_data[*] ring_in_frame}}
  ring_outputs {to {ring_out_data[*] ring_out_frame}}
}
foreach {group spec} $groups {
  lassign $spec direction ports
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      puts "PORT $mode $corner $group $label none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "PORT %s %s %s %s %.1f ps at %s" $mode $corner $group $label \
      [expr {[$path slack] * 1e12}] [get_full_name [get_property $path endpoint]]]
  }
}

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------

set port_registers [dict create \
  clk      [concat [registers_from {eq_data[*] eq_valid eq_block_start}] \
                   [registers_from fec_stall] \
                   [registers_to {fec_soft[*] fec_valid fec_block_start}]] \
  ring_clk [concat [registers_from {ring_in_data[*] ring_in_frame}] \
                   [registers_to {ring_out_data[*] ring_out_frame}]]]
dict for {clock registers} $port_registers {
  set arrivals [register_arrivals $clock $corner]
  set all [dict values $arrivals]
  set values {}
  foreach register $registers {
    if {[dict exists $arrivals $register]} {
      lappend values [dict get $arrivals $register]
    }
  }
  puts [format "CLOCK %s %s %s mean %.1f ps over %d registers, port registers %d from %.1f to %.1f ps (skew %.1f)" \
    $mode $corner $clock [mean $all] [llength $all] [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
