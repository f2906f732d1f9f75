# ============================================================================
# report_pull.tcl
# Where a unit's connections lead
# ============================================================================

set database [expr {[info exists ::env(PULL_DB)] ? $::env(PULL_DB) : "build/flow/6_final.odb"}]
set unit     [expr {[info exists ::env(PULL_UNIT)] ? $::env(PULL_UNIT) : "u_ring"}]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of the unit by height band
set bands [dict create]
foreach inst [$block getInsts] {
  if {![string match "$unit.*" [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict incr bands [expr {int($y / $dbu / 20) * 20}]
}
foreach band [lsort -integer [dict keys $bands]] {
  puts [format "BAND %s y %3d to %3d um: %d cells" $unit $band [expr {$band + 20}] [dict get $bands $band]]
}

# Pins on the far side of each signal net that the unit shares, by unit.
# Only registers keep their unit's name in the flat netlist, so logic
# gates count as other.
set others [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set inside 0
  set outside {}
  foreach iterm [$net getITerms] {
    if {[string match "$unit.*" [[$iterm getInst] getName]]} {
      incr inside
    } else {
      lappend outside $iterm
    }
  }
  if {!$inside} continue
  foreach iterm $outside {
    set name [[$iterm getInst] getName]
    if {![regexp {^(u_[A-Za-z0-9_]+|g_lane)} $name -> other]} {
      set other other
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend others $other [list $x $y]
  }
}
dict for {other points} $others {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points]
  puts [format "PULL %s to %s: %d pins, centre %.1f %.1f um" $unit $other $count \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
