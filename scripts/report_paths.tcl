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

# The port registers of a clock are those that its clocked ports reach or
# that drive them, scan ports included. The reset pins are left out, because
# their bound into the synchronizers ignores the clock latency.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set port_groups [dict create \
  clk [dict create \
    west_inputs  [registers_from {eq_data[*] eq_valid eq_block_start}] \
    stall_input  [registers_from fec_stall] \
    east_outputs [registers_to {fec_soft[*] fec_valid fec_block_start}] \
    scan_inputs  [registers_from $core_scan_inputs] \
    scan_outputs [registers_to $core_scan_outputs]] \
  ring_clk [dict create \
    ring_inputs  [registers_from {ring_in_data[*] ring_in_frame}] \
    ring_outputs [registers_to {ring_out_data[*] ring_out_frame}] \
    scan_inputs  [registers_from {scan_in[15]}] \
    scan_outputs [registers_to {scan_out[15]}]]]

# Arrivals are midway between early and late, and offsets count from the
# mean over every register of the clock, which is where the SDC's reference
# register lies
set register_list [open $::report_dir/port_registers_${mode}_$corner.txt w]
puts $register_list [join {clock group register arrival_ps offset_ps} \t]
dict for {clock groups} $port_groups {
  set arrivals [register_arrivals $clock $corner]
  set average [mean [dict values $arrivals]]
  set port_arrivals {}
  dict for {group registers} $groups {
    set values {}
    set missing 0
    foreach register $registers {
      if {![dict exists $arrivals $register]} {
        incr missing
        continue
      }
      set arrival [dict get $arrivals $register]
      lappend values $arrival
      dict set port_arrivals $register $arrival
      puts $register_list [format "%s\t%s\t%s\t%.1f\t%+.1f" $clock $group $register $arrival \
        [expr {$arrival - $average}]]
    }
    if {![llength $values]} {
      puts "CLOCK $mode $corner $clock $group none of [llength $registers] endpoints is a clocked register"
      continue
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "CLOCK %s %s %s %s %d registers from %.1f to %.1f ps, %+.1f to %+.1f ps from the mean%s" \
      $mode $corner $clock $group [llength $values] $low $high \
      [expr {$low - $average}] [expr {$high - $average}] \
      [expr {$missing ? ", $missing other endpoints" : ""}]]
  }

  set worst ""
  dict for {register arrival} $port_arrivals {
    if {$worst eq "" || abs($arrival - $average) > abs([dict get $port_arrivals $worst] - $average)} {
      set worst $register
    }
  }
  set values [dict values $port_arrivals]
  puts [format "CLOCK %s %s %s mean %.1f ps over %d registers, port registers %d from %.1f to %.1f ps (skew %.1f), worst %+.1f ps from the mean at %s" \
    $mode $corner $clock $average [dict size $arrivals] [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
    [expr {[dict get $port_arrivals $worst] - $average}] $worst]
}
close $register_list
