# ============================================================================
# report_tree.tcl
# Leaf span and clock-pin slew of each clock
# ============================================================================

source flow/load.tcl

set database [expr {[info exists ::env(TREE_DB)] ? $::env(TREE_DB) : "build/flow/6_final.odb"}]
set spef     [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set corner   $::env(TREE_CORNER)

read_db $database
read_libraries $corner
if {$spef ne ""} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Without a SPEF, as before routing, the flow's own estimate serves
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Clock pins of each clock
# ----------------------------------------------------------------------------

foreach clock {clk ring_clk} {
  set pins 0
  set worst_slew 0.0
  set worst_pin ""
  set macro_slew 0.0
  set leaves [dict create]
  foreach cell [all_registers -clock $clock] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set slew [get_property $pin slew_max]
      dict set leaves [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1

      # SRAM clock pins are held to their own Liberty limit
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set macro_slew [expr {max($macro_slew, $slew)}]
        continue
      }
      incr pins
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }

  # Span of each leaf net from its driver to its farthest sink
  set worst_span 0.0
  set worst_leaf ""
  dict for {name -} $leaves {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [pin_centre $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_centre $iterm] x y
      set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$span > $worst_span} {
        set worst_span $span
        set worst_leaf "$name to [[$iterm getInst] getName]"
      }
    }
  }
  puts [format "TREE %s %s pins %d leaves %d worst_slew %.1f ps at %s macro_slew %.1f ps worst_span %.1f um on %s" \
    $corner $clock $pins [dict size $leaves] $worst_slew $worst_pin $macro_slew $worst_span $worst_leaf]
}
