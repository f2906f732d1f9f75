# ============================================================================
# check_targets.tcl
# Floorplan, pin, layer and scan targets of the placed block
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::build_dir/3_3_detail_place.odb"}]

set ::failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}

read_db $database
read_libraries ss

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set eps   2

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_ratio [expr {double([$core dy]) / [$core dx]}]
set die_ratio  [expr {double([$die dy]) / [$die dx]}]
puts [format "core %.3f x %.3f um (%.4f:1), die %.3f x %.3f um (%.4f:1)" \
  [um [$core dx]] [um [$core dy]] $core_ratio [um [$die dx]] [um [$die dy]] $die_ratio]
check {abs($core_ratio - 1.5) <= 0.001} "core aspect ratio $core_ratio is not 1.5:1"
check {abs($die_ratio - 1.5) <= 0.002}  "die aspect ratio $die_ratio is not 1.5:1"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

check {$target_utilization == 0.54} "flow targets a starting utilization of $target_utilization, not 0.54"

set floorplan_report $::report_dir/floorplan.rpt
if {![file exists $floorplan_report]} {
  fail "$floorplan_report is missing"
} else {
  set starting [dict get [exec cat $floorplan_report] starting_utilization]
  puts [format "starting utilization %.1f%%" [expr {100 * $starting}]]
  check {abs($starting - 0.54) <= 0.01} "starting utilization [format %.3f $starting] is not 0.54 within 0.01"
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {$cell_area / ([$core dx] * double([$core dy]))}]
puts [format "placed utilization %.1f%%" [expr {100 * $placed}]]
check {100 * $placed <= $max_utilization} "placed utilization [format %.3f $placed] is over the repair limit of $max_utilization%"

# ----------------------------------------------------------------------------
# Macro arrangement and orientation
# ----------------------------------------------------------------------------

set store {}
set history {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { lappend store $inst }
    fakeram7_64x256 { lappend history $inst }
  }
}
check {[llength $store] == 6 && [llength $history] == 1} "expected 6 store macros and 1 history macro"

foreach inst [concat $store $history] {
  check {[$inst getOrient] in {R0 MY MX R180}} "macro [$inst getName] is rotated by 90 degrees"
}

# Columns: lo mirrored (pins east), hi upright (pins west)
set lo_boxes {}
set hi_boxes {}
foreach inst $store {
  set name [$inst getName]
  if {[string match *u_lo* $name]} {
    check {[$inst getOrient] eq "MY"} "store macro $name faces [$inst getOrient], not MY"
    lappend lo_boxes [$inst getBBox]
  } elseif {[string match *u_hi* $name]} {
    check {[$inst getOrient] eq "R0"} "store macro $name faces [$inst getOrient], not R0"
    lappend hi_boxes [$inst getBBox]
  } else {
    fail "store macro $name is neither lo nor hi"
  }
}

foreach column {lo hi} {
  set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} [set ${column}_boxes]]
  if {[llength $boxes] != 3} {
    fail "the $column column holds [llength $boxes] macros, not 3"
    continue
  }
  check {abs([[lindex $boxes end] yMax] - [$core yMax]) <= $eps} "the $column column is not flush with the north edge"
  for {set i 0} {$i < 2} {incr i} {
    set lower [lindex $boxes $i]
    set upper [lindex $boxes [expr {$i + 1}]]
    check {[$lower xMin] == [$upper xMin]} "the $column column is not aligned"
    set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
    check {abs($gap - $bank_gap) < 0.001 && $gap >= 2.0} "bank rows of the $column column are $gap um apart"

    # Hard blockage over the gap
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= [$lower xMin] && [$box xMax] >= [$lower xMax] &&
          [$box yMin] <= [$lower yMax] && [$box yMax] >= [$upper yMin]} {
        set covered 1
      }
    }
    check {$covered} "the gap above bank $i of the $column column has no hard blockage"
  }
  set ${column}_boxes $boxes
}

if {[llength $lo_boxes] == 3 && [llength $hi_boxes] == 3} {
  set channel [um [expr {[[lindex $hi_boxes 0] xMin] - [[lindex $lo_boxes 0] xMax]}]]
  puts "store channel $channel um"
  check {abs($channel - $store_channel) < 0.001 && abs($store_channel - 20.0) < 0.001} \
    "the store channel is $channel um, not 20"
  set store_bottom [[lindex $lo_boxes 0] yMin]
  foreach inst $history {
    set box [$inst getBBox]
    check {[$inst getOrient] eq "MY"} "history macro faces [$inst getOrient], not MY"
    check {abs([$box yMin] - [$core yMin]) <= $eps} "history macro is not flush with the south edge"
    check {[$box xMin] >= [[lindex $lo_boxes 0] xMin] && [$box xMax] <= [[lindex $hi_boxes 0] xMax] &&
           [$box yMax] < $store_bottom} "history macro is not below the store"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set short_rows 0
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row_width} {
    incr short_rows
  }
  foreach inst [concat $store $history] {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo - $eps && [$macro xMin] - $halo + $eps < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo - $eps && [$macro yMin] - $halo + $eps < [$box yMax]} {
      incr rows_in_halo
    }
  }
}
check {$short_rows == 0} "$short_rows rows are shorter than $min_row_width um"
check {$rows_in_halo == 0} "$rows_in_halo rows reach into a macro halo"
check {$min_row_width >= 14.0} "the flow allows rows of $min_row_width um"

# Rows above and below each macro, up to the next macro or the core edge,
# form a band of at least 14 um or none
proc row_band {macro direction} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set limit [expr {$direction eq "up" ? [$core yMax] : [$core yMin]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set other [$inst getBBox]
    if {[$other xMax] <= [$macro xMin] || [$other xMin] >= [$macro xMax]} continue
    if {$direction eq "up" && [$other yMin] >= [$macro yMax]} {
      set limit [expr {min($limit, [$other yMin])}]
    } elseif {$direction eq "down" && [$other yMax] <= [$macro yMin]} {
      set limit [expr {max($limit, [$other yMax])}]
    }
  }
  set low  [expr {$direction eq "up" ? [$macro yMax] : $limit}]
  set high [expr {$direction eq "up" ? $limit : [$macro yMin]}]
  set band_low  $high
  set band_high $low
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} continue
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      set band_low  [expr {min($band_low, [$box yMin])}]
      set band_high [expr {max($band_high, [$box yMax])}]
    }
  }
  return [expr {max(0, $band_high - $band_low)}]
}

foreach inst [concat $store $history] {
  foreach direction {up down} {
    set band [um [row_band [$inst getBBox] $direction]]
    check {$band == 0 || $band >= 14.0} "rows $direction of [$inst getName] form a band of $band um"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

lassign [split $signal_layers -] lowest_layer highest_layer
set tech [$block getTech]
set lowest  [[$tech findLayer $lowest_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_layer] getRoutingLevel]
check {$signal_layers eq "M2-M7"} "signals are routed on $signal_layers, not M2-M7"
lassign [split $clock_layers -] clock_low clock_high
check {[[$tech findLayer $clock_low] getRoutingLevel] >= 2 && [[$tech findLayer $clock_high] getRoutingLevel] <= 7} \
  "clocks are routed on $clock_layers, outside M2-M7"

set west_order {}
set east_order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "pin $name is not placed as one shape"
    continue
  }
  set level [[$box getTechLayer] getRoutingLevel]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach supply_box [$pin getBoxes] {
        check {[[$supply_box getTechLayer] getName] eq "M9"} "supply pin $name has a shape on [[$supply_box getTechLayer] getName]"
      }
    }
    continue
  }
  check {$level >= $lowest && $level <= $highest} "pin $name is on [[$box getTechLayer] getName]"

  if {[string match eq_* $name]} {
    set side west
  } elseif {[string match fec_* $name]} {
    set side east
  } else {
    set side south
  }
  switch $side {
    west  { set on_side [expr {[$box xMin] == [$die xMin]}] }
    east  { set on_side [expr {[$box xMax] == [$die xMax]}] }
    south { set on_side [expr {[$box yMin] == [$die yMin]}] }
  }
  check {$on_side} "pin $name is not on the $side edge"

  if {[regexp {^(eq_data|fec_soft)\[(\d+)\]$} $name -> bus bit]} {
    lappend ${side}_order [list $bit [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  }
}

foreach side {west east} {
  set previous -1
  foreach entry [lsort -integer -index 0 [set ${side}_order]] {
    lassign $entry bit y name
    check {$y > $previous} "pin $name breaks the south-to-north symbol order on the $side edge"
    set previous $y
  }
}
check {[llength $west_order] == 96 && [llength $east_order] == 120} "sample or soft-bit pins are missing"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_enable_fanout [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -flat] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    dict set scan_enable_fanout $iterm 1
  }
}

# Spare flops stay out of the chains and are checked by check_spares.tcl
set flops 0
set spare_flops 0
set plain_flops {}
set loose_enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp "^${spare_prefix}_r\\d+_c\\d+_" [$inst getName]]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      incr spare_flops
    }
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  } elseif {[regexp {^(SDF|ICG)} $master]} {
    if {[string match SDF* $master]} {
      incr flops
    }
    if {![dict exists $scan_enable_fanout [$inst findITerm SE]]} {
      lappend loose_enables "[$inst getName]/SE"
    }
  }
}
puts "scan flops $flops, spare flops $spare_flops"
check {$flops > 0} "the design holds no scan flop"
check {[llength $plain_flops] == 0} "[llength $plain_flops] flops are not scan flops, e.g. [lrange $plain_flops 0 4]"
check {[llength $loose_enables] == 0} "[llength $loose_enables] scan or test enables are not driven from scan_en, e.g. [lrange $loose_enables 0 4]"
puts "not checked: scan chains, which are stitched after placement"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$::failures} {
  puts "check_targets: FAIL ($::failures)"
  exit 1
}
puts "check_targets: PASS"
