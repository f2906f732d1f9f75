# ============================================================================
# spoil_placed.tcl
# Placed database with one fault, for the check self-test
# ============================================================================

source flow/load.tcl

read_db $::build_dir/3_3_detail_place.odb
read_libraries ss
set block [ord::get_db_block]
set fault $::env(FAULT)

proc first_instance {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "spoil_placed: no instance of $pattern"
}

switch $fault {
  macro_r90 {
    # One store macro turned by 90 degrees in place
    set macro [first_instance fakeram_256x64]
    $macro setPlacementStatus PLACED
    $macro setOrient R90
    $macro setPlacementStatus FIRM
  }
  supply_open {
    # One standard cell loses its VDD connection
    [[first_instance BUFx2_ASAP7_75t_*] findITerm VDD] disconnect
  }
  plain_flop {
    # One scan flop goes back to a plain flop of the same drive
    set inst [first_instance SDFHx1_ASAP7_75t_L]
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
    dict for {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
  }
  pin_side {
    # One sample pin moves to the east edge
    set die [$block getDieArea]
    set pin [lindex [[$block findBTerm {eq_data[40]}] getBPins] 0]
    set y [expr {[[lindex [$pin getBoxes] 0] yMin] / 1000.0}]
    place_pin -pin_name {eq_data[40]} -layer M4 -location [list [expr {[$die xMax] / 1000.0}] $y] \
      -pin_size {0.24 0.024} -force_to_die_boundary -placed_status
  }
  default {
    error "spoil_placed: unknown fault $fault"
  }
}

write_db $::env(SPOILED_DB)
