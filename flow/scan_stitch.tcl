# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_stage 3_3_detail_place ss

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops of each clock domain
# ----------------------------------------------------------------------------

# Walk from a clock port through clock gates, buffers and inverters to the
# flop clock pins. Macro clock pins are no chain members.
proc domain_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      switch -glob $master {
        SDF*    { lappend flops $inst }
        ICG*    { lappend pending [[$inst findITerm GCLK] getNet] }
        BUF*    -
        INV*    { lappend pending [[$inst findITerm Y] getNet] }
        fakeram* {}
        default { error "scan_stitch: $master ([$inst getName]) on the $port tree" }
      }
    }
  }
  return $flops
}

set core_flops [domain_flops clk]
set ring_flops [domain_flops ring_clk]

set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {[llength $core_flops] + [llength $ring_flops] != $all_flops} {
  error "scan_stitch: [llength $core_flops] + [llength $ring_flops] flops on the clock trees, $all_flops in the design"
}
puts "scan_stitch: [llength $core_flops] flops on clk, [llength $ring_flops] on ring_clk"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

proc by_y {a b} {
  return [expr {[lindex $a 2] - [lindex $b 2]}]
}

# Each chain takes an upright strip with an equal share of the flops. It
# runs north along the strip's west half and back south along its east half,
# so both ends lie near the scan pins on the south edge.
proc strip_chains {flops count} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[flop_center $inst]]
  }
  set points [lsort -command by_x $points]
  set total  [llength $points]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $points $first $last]
    set half  [expr {[llength $strip] / 2}]
    set north [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
    set south [lreverse [lsort -command by_y [lrange $strip $half end]]]
    set order {}
    foreach point [concat $north $south] {
      lappend order [lindex $point 0]
    }
    lappend chains $order
  }
  return $chains
}

set chains [concat [strip_chains $core_flops $core_scan_chains] \
                   [strip_chains $ring_flops $ring_scan_chains]]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A synchronizer's first stage can go metastable in capture, and as the
# last flop it would drive scan_out directly. Such a flop changes place
# with the nearest earlier flop that is not one.
proc is_first_stage {inst} {
  return [regexp $::first_stage_pattern [$inst getName]]
}

set ordered {}
foreach order $chains {
  set end [expr {[llength $order] - 1}]
  if {[is_first_stage [lindex $order $end]]} {
    set swap [expr {$end - 1}]
    while {$swap >= 0 && [is_first_stage [lindex $order $swap]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "scan_stitch: a chain holds only synchronizer first stages"
    }
    set last  [lindex $order $end]
    set order [lreplace $order $end $end [lindex $order $swap]]
    set order [lreplace $order $swap $swap $last]
  }
  lappend ordered $order
}
set chains $ordered

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set chain_list [open $::report_dir/scan_chains.txt w]
puts $chain_list [format "# %-4s %-6s %s" chain order instance]

set chain 0
foreach order $chains {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName]/SI is already connected"
    }
    $scan_input connect $previous_net
    set previous_net [output_net $inst]
    puts $chain_list [format "%-6d %-6d %s" $chain $position [$inst getName]]
    incr position
  }

  # The port buffer of scan_out held a tie cell until now
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] has no port buffer"
  }
  # The buffer moves next to the last flop, so that the flop drives a short
  # net and the buffer drives the long one to the pin
  set last_box [[lindex $order end] getBBox]
  $port_buffer setLocation [$last_box xMin] [$last_box yMin]
  $port_buffer setPlacementStatus PLACED

  set buffer_input [$port_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan_stitch: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
  incr chain
}
close $chain_list

# Every flop must now sit on exactly one chain
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs} {
  error "scan_stitch: $open_inputs scan inputs left open"
}

detailed_placement
check_placement -verbose
global_connect

write_stage 3_4_scan_stitch
