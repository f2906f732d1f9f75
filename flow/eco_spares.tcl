# ============================================================================
# eco_spares.tcl
# WINDOW clamp of release 1.3 wired from spare cells
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_db $::env(ECO_START)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Instances by their plain name, since the database escapes brackets
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\[ [ \\] ]} [$inst getName]] $inst
}

proc register {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [dict filter $::instances key "${pattern}\$_*"]
  if {[dict size $found] != 1} {
    error "eco_spares: [dict size $found] registers match $name"
  }
  return [lindex [dict values $found] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_spares: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_spares: [$net getName] has no driving cell"
}

proc expect_cell {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco_spares: $what is [$inst getName] ($master), not $pattern"
  }
}

# Input pin of inst that is on net
proc pin_on {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "eco_spares: [$inst getName] has no input on [$net getName]"
}

# ----------------------------------------------------------------------------
# Release 1.2 logic of the WINDOW commit
# ----------------------------------------------------------------------------

# The scan flops have only QN, so each staged bit is read inverted
for {set bit 0} {$bit < 8} {incr bit} {
  set staged_n($bit) [pin_net [register "u_ring.staged_window\[$bit\]"] QN]
}
set staged_flag_n [pin_net [register "u_ring.staged\[2\]"] QN]
for {set bit 0} {$bit < 7} {incr bit} {
  set window($bit) [register "u_ring.window\[$bit\]"]
}

# Bits other than 4 take D from an OA211 mux: A1 the staged bit, A2 the
# inverted commit, B the held value and C the reset
foreach bit {0 1 2 3 5 6} {
  set mux($bit) [driver [pin_net $window($bit) D]]
  expect_cell $mux($bit) OA211x2_* "the D mux of window bit $bit"
  set data_driver [driver [pin_net $mux($bit) A1]]
  expect_cell $data_driver INVx* "the data inverter of window bit $bit"
  if {[pin_net $data_driver A] ne $staged_n($bit)} {
    error "eco_spares: window bit $bit does not take staged bit $bit"
  }
}
set commit_n [pin_net $mux(0) A2]
foreach bit {1 2 3 5 6} {
  if {[pin_net $mux($bit) A2] ne $commit_n} {
    error "eco_spares: window bit $bit has another commit net"
  }
}

# The inverted commit is an OR3 of the inverted staged flag, the inverted
# write strobe and the inverted range check
set commit_gate [driver $commit_n]
expect_cell $commit_gate OR3x* "the commit gate"
pin_on $commit_gate $staged_flag_n
set range_n ""
foreach pin {A B C} {
  set net [pin_net $commit_gate $pin]
  set range_inverter [driver $net]
  if {[string match INVx* [[$range_inverter getMaster] getName]]} {
    set range_check [driver [pin_net $range_inverter A]]
    if {[string match OA21x* [[$range_check getMaster] getName]] &&
        [pin_net $range_check B] eq $staged_n(7)} {
      set range_n $net
      set range_pin $pin
      set range [pin_net $range_inverter A]
    }
  }
}
if {$range_n eq ""} {
  error "eco_spares: the commit gate has no range check input"
}

# The commit itself is a NOR2 of the inverted staged flag and the inverted
# write strobe, which the range check does not enter
set strobe_n ""
foreach pin {A B C} {
  set net [pin_net $commit_gate $pin]
  if {$net ne $staged_flag_n && $net ne $range_n} {
    set strobe_n $net
  }
}
set commit ""
foreach iterm [$staged_flag_n getITerms] {
  set gate [$iterm getInst]
  if {![string match NOR2x* [[$gate getMaster] getName]]} continue
  if {[lsort [list [pin_net $gate A] [pin_net $gate B]]] eq [lsort [list $staged_flag_n $strobe_n]]} {
    set commit [pin_net $gate Y]
  }
}
if {$commit eq ""} {
  error "eco_spares: no NOR2 of the staged flag and the write strobe"
}

# Bit 4 resets to 1, so its D is a NAND2 of the reset and an AO21 that
# holds the inverted value: the AO21's B term loads the new bit
set bit4_nand [driver [pin_net $window(4) D]]
expect_cell $bit4_nand NAND2x* "the D gate of window bit 4"
set bit4_hold ""
foreach pin {A B} {
  set gate [driver [pin_net $bit4_nand $pin]]
  if {[string match AO21x* [[$gate getMaster] getName]]} {
    set bit4_hold $gate
  }
}
if {$bit4_hold eq ""} {
  error "eco_spares: window bit 4 has no AO21 hold gate"
}
if {[pin_net $bit4_hold A2] ne $commit_n} {
  error "eco_spares: the hold gate of window bit 4 has another commit net"
}

# Staged bits 3 to 5 all low: the AND3 of their inverted values
set low_zero ""
foreach iterm [$staged_n(3) getITerms] {
  set gate [$iterm getInst]
  if {![string match AND3x* [[$gate getMaster] getName]]} continue
  set inputs [lsort [list [pin_net $gate A] [pin_net $gate B] [pin_net $gate C]]]
  if {$inputs eq [lsort [list $staged_n(3) $staged_n(4) $staged_n(5)]]} {
    set low_zero [pin_net $gate Y]
  }
}
if {$low_zero eq ""} {
  error "eco_spares: no AND3 of staged bits 3 to 5"
}

# ----------------------------------------------------------------------------
# Release 1.3 logic
# ----------------------------------------------------------------------------

# The commit no longer depends on the range, and the window takes the
# clamped value c:
#   c[6]         = s[7] | s[6]
#   c[5,4,2:0]   = s[k] & in_range
#   c[3]         = ~(s[7] | s[6]) & (s[3] | (s[5:3] == 0))
# Bit 4's hold gate takes commit & ~c[4] in place of commit & ~s[4] & in_range.
# Each gate is a list of alternatives {function {pin net ...}}; a net named
# @gate is the output of an earlier gate. The loads are the pins that move
# from their old net to the gate's output. Gates with one function choose
# first.
set gates {}
lappend gates [list clamp_6 [list [list nand2 [list A $staged_n(7) B $staged_n(6)]]] [list [list $mux(6) A1]]]
lappend gates [list low_nonzero [list [list inv_x1 [list A $low_zero]] [list inv_x4 [list A $low_zero]]] {}]
lappend gates [list clamp_3 [list [list aoi21 [list A1 $staged_n(3) A2 @low_nonzero B @clamp_6]]] [list [list $mux(3) A1]]]
lappend gates [list hold_4_n [list [list oai21 [list A1 $staged_n(4) A2 $range_n B $commit]]] {}]
lappend gates [list hold_4 [list [list inv_x1 [list A @hold_4_n]] [list inv_x4 [list A @hold_4_n]]] [list [list $bit4_hold B]]]
foreach bit {0 1 2 5} {
  set staged [pin_net $mux($bit) A1]
  set alternatives [list \
    [list nor2  [list A $staged_n($bit) B $range_n]] \
    [list ao22  [list A1 $staged A2 $range B1 $staged B2 $range]] \
    [list aoi21 [list A1 $staged_n($bit) A2 $staged_n($bit) B $range_n]]]
  lappend gates [list clamp_$bit $alternatives [list [list $mux($bit) A1]]]
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

set spares [dict create]
set group_centre [dict create]
dict for {name inst} $instances {
  if {![regexp "^(${spare_prefix}_r\\d+_c\\d+)_(\\w+)\$" $name -> group function]} continue
  dict set spares $group $function $inst
}
dict for {group members} $spares {
  set sum_x 0.0
  set sum_y 0.0
  dict for {function inst} $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [dict size $members]
  dict set group_centre $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts "eco_spares: [dict size $spares] spare groups"

# A spare is free while its output drives nothing
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc iterm_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------

# Each gate takes the free spare nearest (Manhattan) to the centre of the
# cells that it connects: the drivers of its inputs and its loads. An
# earlier gate counts at its spare.
set chosen [dict create]
set plan {}
foreach gate $gates {
  lassign $gate name alternatives loads
  set best ""
  foreach alternative $alternatives {
    lassign $alternative function pins
    set points {}
    foreach {pin net} $pins {
      if {[string index $net 0] eq "@"} {
        lappend points [iterm_centre [dict get $chosen [string range $net 1 end]]]
      } else {
        lappend points [iterm_centre [driver $net]]
      }
    }
    foreach load $loads {
      lappend points [iterm_centre [lindex $load 0]]
    }
    set centre_x 0.0
    set centre_y 0.0
    foreach point $points {
      set centre_x [expr {$centre_x + [lindex $point 0] / [llength $points]}]
      set centre_y [expr {$centre_y + [lindex $point 1] / [llength $points]}]
    }
    dict for {group members} $spares {
      if {![dict exists $members $function]} continue
      set inst [dict get $members $function]
      if {![spare_free $inst] || [dict exists $chosen inst:[$inst getName]]} continue
      lassign [iterm_centre $inst] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0] - 0.5} {
        set best [list $distance $inst $group $function $pins]
      }
    }
  }
  if {$best eq ""} {
    error "eco_spares: no free spare for $name"
  }
  lassign $best distance inst group function pins
  dict set chosen $name $inst
  dict set chosen inst:[$inst getName] $name
  lappend plan [list $name $inst $group $function $pins $loads $distance]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Spares and their tie nets are dont_touch, and the database refuses new
# connections to them
set report [open $::build_dir/eco_spares.txt w]
puts $report [format "# %-12s %-8s %-24s %-14s %9s %9s %8s" gate function spare group x y distance]
set touched [dict create]
set tie_nets [dict create]
set new_nets {}
foreach entry $plan {
  lassign $entry name inst group function pins loads distance
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      dict set touched [[$iterm getNet] getName] 1
      dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set output [odb::dbNet_create $block eco13_$name]
  lappend new_nets $output
  dict set touched [$output getName] 1
  lassign [iterm_centre $inst] x y
  puts $report [format "%-14s %-8s %-24s %-14s %9.3f %9.3f %8.2f" $name $function [$inst getName] $group \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / $dbu}]]
}

# One command a connection
foreach entry $plan {
  lassign $entry name inst group function pins loads
  foreach {pin net} $pins {
    if {[string index $net 0] eq "@"} {
      set net [$block findNet eco13_[string range $net 1 end]]
    }
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
    puts "eco_spares: [$inst getName]/$pin on [$net getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [$block findNet eco13_$name]
    }
  }
  foreach load $loads {
    lassign $load load_inst load_pin
    set iterm [$load_inst findITerm $load_pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [$block findNet eco13_$name]
    puts "eco_spares: [$load_inst getName]/$load_pin moves to eco13_$name"
  }
}

# The commit gate's range input goes to the tie-low cell of the group
# nearest to it
set gate_x [lindex [iterm_centre $commit_gate] 0]
set gate_y [lindex [iterm_centre $commit_gate] 1]
set tie_group ""
dict for {group centre} $group_centre {
  set distance [expr {abs([lindex $centre 0] - $gate_x) + abs([lindex $centre 1] - $gate_y)}]
  if {$tie_group eq "" || $distance < $tie_distance} {
    set tie_group $group
    set tie_distance $distance
  }
}
set tie_cell [dict get $spares $tie_group tielo]
set tie_net  [pin_net $tie_cell L]
$tie_net setDoNotTouch 0
dict set touched [$tie_net getName] 1
dict set touched [$range_n getName] 1
[$commit_gate findITerm $range_pin] disconnect
[$commit_gate findITerm $range_pin] connect $tie_net
puts "eco_spares: [$commit_gate getName]/$range_pin moves from [$range_n getName] to [$tie_net getName]"
lassign [iterm_centre $tie_cell] x y
puts $report [format "%-14s %-8s %-24s %-14s %9.3f %9.3f %8.2f" commit_tie tielo [$tie_cell getName] $tie_group \
  [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$tie_distance / $dbu}]]
close $report

set used_file [open $::build_dir/eco_spares_used.txt w]
foreach entry $plan {
  puts $used_file [[lindex $entry 1] getName]
}
puts $used_file [$tie_cell getName]
close $used_file

# Used spares and their tie nets keep dont_touch
foreach entry $plan {
  [lindex $entry 1] setDoNotTouch 1
}
dict set tie_nets [$tie_net getName] $tie_net
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again
set nets_file [open $::build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $nets_file $name
}
close $nets_file
puts "eco_spares: [llength $plan] spares used, [dict size $touched] nets to route"

write_db $::build_dir/eco_edit.odb
write_def $::build_dir/eco_edit.def
