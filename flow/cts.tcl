# ============================================================================
# cts.tcl
# Clock trees of clk and ring_clk
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/tree_constraints.tcl
source flow/report_stage.tcl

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

# Dummy loads balanced the branches' capacitance, and their input pins cost
# about 1 mW of clock switching on the workload. The leaf balance below does
# the balancing with the same skew without them.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets

dict for {clock_pin net} $macro_clocks {
  $clock_pin connect $net
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

read_tree_constraints
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Largest Manhattan distance from a leaf's driver to one of its sinks, in um
proc leaf_span {net} {
  lassign [pin_centre [leaf_driver $net]] driver_x driver_y
  set span 0.0
  foreach iterm [leaf_sinks $net] {
    lassign [pin_centre $iterm] x y
    set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return $span
}

# Groups of a leaf's sinks, each within the diameter of the sink farthest
# from the driver that is still free, as {{x y} {pin names}}
proc sink_groups {net diameter} {
  lassign [pin_centre [leaf_driver $net]] driver_x driver_y
  set free {}
  foreach iterm [leaf_sinks $net] {
    lassign [pin_centre $iterm] x y
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend free [list $name $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set groups {}
  while {[llength $free]} {
    set free [lsort -real -decreasing -index 3 $free]
    lassign [lindex $free 0] - seed_x seed_y
    set members {}
    set rest {}
    foreach sink $free {
      lassign $sink name x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    set names {}
    foreach sink $members {
      lassign $sink name x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend names $name
    }
    set count [llength $members]
    lappend groups [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $names]
    set free $rest
  }
  return $groups
}

# A clock gate stays ICGx1, so one whose output slew nears the limit drives
# its macro or registers through a clock buffer beside it
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ ICGx*"] -filter "direction == output"] {
  if {[get_property $pin slew_max] <= $gate_slew_limit} continue
  set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  regsub -all {[^A-Za-z0-9_]+} [$gate getName] _ stem
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $clock_root_buffer \
    -location [pin_centre [$gate findITerm GCLK]] \
    -buffer_name ${stem}_gclk_buffer -net_name ${stem}_gclk_buffered
  puts "cts: [get_full_name $pin] buffered"
}
estimate_parasitics -placement

# Leaf nets with a clock pin over the leaf slew limit, mostly those that the
# tree left unbuffered behind a gate, get a buffer at the centre of their
# registers
set far_leaves [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  if {[get_property $pin slew_max] <= $leaf_slew_limit} continue
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set leaf [get_nets -of_objects $pin]
  dict set far_leaves [[sta::sta_to_db_net $leaf] getName] $leaf
}

# The ring's output registers sit at the south pins, and the rest of the ring
# by its consumers 100 um and more to the north. The tree can give one leaf
# registers from both ends, so a ring_clk leaf whose sinks reach past the span
# limit is split as well.
dict for {clock limit} $leaf_span_limit {
  set clock_registers [dict create]
  foreach cell [all_registers -clock $clock] {
    dict set clock_registers [sta::sta_to_db_inst $cell] 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [leaf_driver $net]
    if {$driver eq ""} continue
    set ours 0
    foreach iterm [$net getITerms] {
      if {[dict exists $clock_registers [$iterm getInst]]} {
        set ours 1
        break
      }
    }
    if {!$ours || [leaf_span $net] <= $limit} continue
    dict set far_leaves [$net getName] $clock
  }
}

# Each far leaf is split into groups no wider than the cluster diameter, and
# every group gets its own buffer at its centre
dict for {name leaf} $far_leaves {
  set net [$block findNet $name]
  regsub -all {[^A-Za-z0-9_]+} $name _ stem
  set groups [sink_groups $net $clock_cluster_diameter]
  if {[llength $groups] == 1} {
    lassign [lindex $groups 0] centre sinks
    insert_buffer -net [get_nets -of_objects [sta::find_pin [lindex $sinks 0]]] \
      -buffer_cell $clock_root_buffer -location $centre \
      -buffer_name ${stem}_near_buffer -net_name ${stem}_near
    puts "cts: $name buffered at its [llength $sinks] sinks"
    continue
  }
  set index 0
  foreach group $groups {
    lassign $group centre sinks
    set pins {}
    foreach sink $sinks {
      lappend pins [sta::find_pin $sink]
    }
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -buffer_cell $clock_root_buffer -location $centre \
      -buffer_name ${stem}_group${index}_buffer -net_name ${stem}_group${index}
    puts [format "cts: %s group %d of %d sinks buffered at %.1f %.1f" \
      $name $index [llength $sinks] {*}$centre]
    incr index
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Leaf driver sizing
# ----------------------------------------------------------------------------

# The tree is built of BUFx12 alone, and its leaves drive 5 to 20 registers,
# a load that a BUFx4 drives within the leaf slew limit. A BUFx12 draws about
# four times the internal power of a BUFx4 on every clock edge (run
# recovery-1: 536 leaf drivers, 1,156 BUFx12 with 4.51 mW of internal
# power). Each leaf driver takes the smallest of the leaf buffers whose
# registers see a clock slew within the limit. A driver of clock gates
# stays as built, since a slower one delays every register behind them.
proc clock_leaf_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [leaf_driver $net]
    if {$driver eq ""} continue
    if {[[[$driver getInst] getMaster] getName] ni $::clock_leaf_buffers} continue
    set leaf 1
    foreach iterm [leaf_sinks $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf && [llength [leaf_sinks $net]]} {
      lappend nets $net
    }
  }
  return $nets
}

proc leaf_slew {net} {
  set slew 0.0
  foreach iterm [leaf_sinks $net] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc size_leaf_drivers {} {
  set leaves [clock_leaf_nets]
  set sizes [lindex $::clock_leaf_buffers 0]
  foreach net $leaves {
    replace_cell [get_cells [[[leaf_driver $net] getInst] getName]] [lindex $::clock_leaf_buffers 0]
  }
  foreach master [lrange $::clock_leaf_buffers 1 end] {
    estimate_parasitics -placement
    sta::worst_slack -max
    set over 0
    foreach net $leaves {
      if {[leaf_slew $net] <= $::leaf_slew_limit} continue
      replace_cell [get_cells [[[leaf_driver $net] getInst] getName]] $master
      incr over
    }
    puts "cts: $over of [llength $leaves] leaf drivers over the slew limit take $master"
  }
  estimate_parasitics -placement

  # A smaller driver is slower, most of all on the largest leaves, and no
  # later step takes a late leaf back. A clk leaf late against the median by
  # more than the balance tolerance takes the next larger size.
  set ladder $::clock_leaf_buffers
  for {set round 0} {$round < [llength $ladder] - 1} {incr round} {
    set arrivals [register_arrivals clk ss]
    set target [percentile [dict values $arrivals] 0.5]
    set late 0
    foreach net $leaves {
      set times {}
      foreach iterm [leaf_sinks $net] {
        set name [[$iterm getInst] getName]
        if {[dict exists $arrivals $name]} {
          lappend times [dict get $arrivals $name]
        }
      }
      if {![llength $times] || [mean $times] <= $target + $::leaf_balance_tolerance} continue
      set driver [[leaf_driver $net] getInst]
      set index [lsearch -exact $ladder [[$driver getMaster] getName]]
      if {$index < 0 || $index == [llength $ladder] - 1} continue
      replace_cell [get_cells [$driver getName]] [lindex $ladder [expr {$index + 1}]]
      incr late
    }
    puts [format "cts: leaf size round %d, median %.1f ps, %d late leaf drivers take the next size" \
      $round $target $late]
    if {!$late} break
    estimate_parasitics -placement
  }
}

read_tree_constraints
size_leaf_drivers

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The tree builder balances the gated branches coarsely, and the clk flops
# spread over about 120 ps. Each leaf net whose registers are early against
# a percentile of its clock's arrivals gets a delay buffer ahead of them, one
# per round. Late leaves would need an earlier tap and are left as built.
# ring_clk aims high, because its output registers are among its latest
# and the clock has time to spare.
read_tree_constraints
estimate_parasitics -placement

# A leaf driver whose every register is delayed then drives the delay
# buffer alone, and takes the chain buffer
proc delay_clock_pins {groups name} {
  dict for {net pins} $groups {
    set db_net [sta::sta_to_db_net [get_nets $net]]
    set whole [expr {[llength $pins] == [llength [leaf_sinks $db_net]]}]
    set driver [leaf_driver $db_net]
    insert_buffer -buffer_cell $::clock_delay_buffer -net [get_nets $net] -load_pins $pins \
      -buffer_name ${name}_buffer -net_name ${name}_net
    if {$whole && $driver ne "" && [[[$driver getInst] getMaster] getName] in $::clock_leaf_buffers} {
      replace_cell [get_cells [[$driver getInst] getName]] $::clock_chain_buffer
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

dict for {clock fraction} $leaf_balance_percentile {
  # The target is fixed in the first round, so that it does not climb with
  # the delayed leaves
  set target [percentile [dict values [register_arrivals $clock ss]] $fraction]
  for {set round 0} {$round < $leaf_balance_rounds} {incr round} {
    set leaves [dict create]
    dict for {register arrival} [register_arrivals $clock ss] {
      set clock_pin [sta::find_pin $register/CLK]
      dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin $arrival
    }
    set early [dict create]
    dict for {net entries} $leaves {
      set pins {}
      set times {}
      foreach {pin arrival} $entries {
        lappend pins $pin
        lappend times $arrival
      }
      if {[mean $times] < $target - $leaf_balance_tolerance} {
        dict set early $net $pins
      }
    }
    puts [format "cts: %s leaf round %d, target %.1f ps, %d of %d leaf nets early" \
      $clock $round $target [dict size $early] [dict size $leaves]]
    if {![dict size $early]} break
    delay_clock_pins $early ${clock}_leaf_delay_$round
  }
}

# ----------------------------------------------------------------------------
# Port register balance
# ----------------------------------------------------------------------------

# Every register at a data, reset or scan port is held near the mean arrival.
# An early one gets its own delay buffer. A late one is taken off its leaf
# buffer onto that buffer's input net, which makes it early by about one
# buffer delay, and the next round delays it back to the mean.
set port_registers [port_registers clk]
puts "cts: [llength $port_registers] clk port registers"

proc leaf_bypass {clock_pin} {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set driver [leaf_driver [$iterm getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  return 1
}

# A register taken off its leaf is not delayed again unless it ends nearer
# the limit than the target: the delay buffer and the bypass step by about
# the same delay, and a register between them went to and fro (in a trial
# before run recovery-2, three port registers ended 22 ps late).
set bypassed [dict create]
for {set round 0} {$round < $port_balance_rounds} {incr round} {
  set arrivals [register_arrivals clk ss]
  set average  [mean [dict values $arrivals]]
  set early [dict create]
  set late 0
  set late {}
  foreach register $port_registers {
    if {![dict exists $arrivals $register]} continue
    set offset [expr {[dict get $arrivals $register] - $average}]
    set clock_pin [sta::find_pin $register/CLK]
    set early_limit [expr {[dict exists $bypassed $register] ? $port_skew_limit - 5 : $port_balance_target}]
    if {$offset < -$early_limit} {
      dict lappend early [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    } elseif {$offset > $port_balance_target} {
      lappend late $clock_pin
    }
  }
  puts "cts: port round $round, [llength [concat {*}[dict values $early]]] port registers early, [llength $late] late"
  if {[dict size $early]} {
    delay_clock_pins $early port_delay_$round
  } elseif {[llength $late]} {
    set moved 0
    foreach clock_pin $late {
      if {[leaf_bypass $clock_pin]} {
        incr moved
        dict set bypassed [get_full_name [get_cells -of_objects $clock_pin]] 1
      }
    }
    if {!$moved} break
    estimate_parasitics -placement
  } else {
    break
  }
}

# ----------------------------------------------------------------------------
# Scan chain order by clock leaf
# ----------------------------------------------------------------------------

# Chains were stitched by location before the tree existed, so most scan
# links join two leaves whose arrivals differ by more than the flop's own
# clock-to-output margin, and each such link took a hold buffer. Each chain
# keeps its flops and its two ends, and its inner flops are regrouped by leaf
# net in the order the leaves first appear, keeping the stitched order
# within a leaf.
set scan_input_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_input_of [[[$inst findITerm SI] getNet] getName] $inst
  }
}

set chain_list [open $::report_dir/scan_chains.txt w]
puts $chain_list [format "# %-4s %-6s %s" chain order instance]
set leaf_groups 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {[dict exists $scan_input_of [$net getName]]} {
    set inst [dict get $scan_input_of [$net getName]]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $order] < 2} {
    error "cts: scan chain $chain traced to [llength $order] flops"
  }

  set groups [dict create]
  foreach inst [lrange $order 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  incr leaf_groups [dict size $groups]
  set order [list [lindex $order 0] {*}[concat {*}[dict values $groups]] [lindex $order end]]

  set previous [[[lindex $order 0] findITerm QN] getNet]
  foreach inst [lrange $order 1 end] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set position 0
  foreach inst $order {
    puts $chain_list [format "%-6d %-6d %s" $chain $position [$inst getName]]
    incr position
  }
}
close $chain_list
puts "cts: $chain chains regrouped into $leaf_groups leaf groups"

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

# The reference registers of the port budgets moved with the new buffers
read_tree_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage 4_1_cts ss
