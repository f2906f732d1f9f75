# ============================================================================
# eco_function_apply.tcl
# Patched register cones taken into the routed database
# ============================================================================

source flow/load.tcl
source flow/settings.tcl
source flow/eco_route.tcl
source $::env(ECO_PATCH)

read_stage eco_start ss
set block [ord::get_db_block]
set db [ord::get_db]

# Fill goes before the snapshot, so that only swept cells count as removed
remove_fillers
set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cone leaves
# ----------------------------------------------------------------------------

# Registers are found by the name that synthesis gave them, without the
# suffix of their inferred type, which can differ between the two netlists.
# The database escapes the brackets and dots of the netlist's names.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} base]} {
    if {[dict exists $registers $base]} {
      error "eco_function: register $base appears twice in the database"
    }
    dict set registers $base $inst
  }
}

proc database_inst {registers name} {
  if {![dict exists $registers $name]} {
    error "eco_function: register $name is not in the database"
  }
  return [dict get $registers $name]
}

set nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf local kind reference pin
  switch $kind {
    reg {
      set iterm [[database_inst $registers $reference] findITerm $pin]
      set net [$iterm getNet]
    }
    macro {
      set inst [$block findInst $reference]
      if {$inst eq "NULL"} {
        error "eco_function: macro $reference is not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $reference] getNet]
    }
    default {
      error "eco_function: leaf $local of kind $kind has no counterpart"
    }
  }
  if {$net eq "NULL"} {
    error "eco_function: leaf $local ($kind $reference $pin) is unconnected in the database"
  }
  dict set nets $local $net
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_function: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco_function: cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin local} $connections {
    if {![dict exists $nets $local]} {
      if {[$block findNet $local] ne "NULL"} {
        error "eco_function: net $local exists already"
      }
      dict set nets $local [odb::dbNet_create $block $local]
    }
    [$inst findITerm $pin] connect [dict get $nets $local]
  }
  lappend added $inst
}

# Changed registers take the new D nets. The old D nets feed the sweep.
set orphans {}
foreach target $eco_targets {
  lassign $target register local
  set iterm [[database_inst $registers $register] findITerm D]
  lappend orphans [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $local]
}

# ----------------------------------------------------------------------------
# Sweep of dead gates
# ----------------------------------------------------------------------------

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([net_loads $net] > 0 || [$net getSigType] eq "CLOCK")} {
      return 0
    }
  }
  return 1
}

set removed {}
while {[llength $orphans] > 0} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[net_loads $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![sweepable $driver]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || ![$iterm isInputSignal]} continue
    $iterm disconnect
    lappend orphans $input
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco_function: [llength $added] cells added, [llength $removed] cells swept"
set file [open $::report_dir/eco_function_cells.txt w]
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $file "removed $name"
}
close $file

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the cells that it connects to,
# new cells included, so that chains settle between their ends
proc pin_centre {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [dict get $placed [$neighbour getName]] nx ny
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set centre [pin_centre $inst $placed]
    if {$centre ne {}} {
      dict set placed [$inst getName] $centre
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "eco_function: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legalization, wire removal and checkpoint
# ----------------------------------------------------------------------------

set changes [finish_changes $block $cells_before $nets_before]
if {[dict get $changes cells_moved] != 0} {
  error "eco_function: [dict get $changes cells_moved] cells of the start database moved"
}
write_stage 5_3_eco_placed
dict set changes routed 1
write_figures 5_3_eco_changes $changes
