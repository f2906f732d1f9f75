# ============================================================================
# report_eco_paths.tcl
# Worst paths into the changed registers and through the used spares
# ============================================================================

source flow/load.tcl

set database  $::env(PATHS_DB)
set spef      $::env(PATHS_SPEF)
set corner    $::env(PATHS_CORNER)
set label     $::env(PATHS_LABEL)
set registers $::env(PATHS_REGISTERS)
set spares    [expr {[info exists ::env(PATHS_SPARES)] ? $::env(PATHS_SPARES) : ""}]

# The SDC picks its reference registers from the extracted tree, and the
# parasitics are read again once its loads are set, as sign-off does
read_db $database
read_libraries $corner
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Registers by their names without the suffix of their inferred type, and
# clock gates by their instance
set wanted [dict create]
set gates {}
set file [open $registers]
while {[gets $file line] >= 0} {
  set words [split [string trim $line]]
  if {[lindex $words 0] eq "register"} {
    dict set wanted [lindex $words 1] 1
  } elseif {[lindex $words 0] eq "clock_gate"} {
    lappend gates [lindex $words 1]
  }
}
close $file
if {![dict size $wanted]} {
  error "report_eco_paths: $registers lists no register"
}

set pins {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} base
  if {[dict exists $wanted $base]} {
    lappend pins [get_pins -of_objects $cell -filter "name == D"]
  }
}
if {[llength $pins] != [dict size $wanted]} {
  error "report_eco_paths: found [llength $pins] of [dict size $wanted] changed registers"
}
foreach gate $gates {
  set enable [get_pins -quiet $gate.u_icg/ENA]
  if {![llength $enable]} {
    error "report_eco_paths: no clock gate $gate.u_icg"
  }
  lappend pins $enable
}

# Output pins of the used spares, after the ECO only
set through {}
if {$spares ne ""} {
  set file [open $spares]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set cell [get_cells -quiet [lindex $line 2]]
    if {![llength $cell]} {
      error "report_eco_paths: no spare [lindex $line 2]"
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[lindex $line 1] ne "tielo" && [lindex $line 1] ne "tiehi"} {
      lappend through $output
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

proc report_paths {label corner kind paths} {
  foreach path $paths {
    set cells 0
    set used 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      incr cells
      if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        incr used
      }
    }
    puts [format "ECOPATH %s %s %s %.1f ps from %s to %s, %d cells, %d spares" $label $corner $kind \
      [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $cells $used]
  }
}

foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "report_eco_paths: no $check path reaches the changed registers"
  }
  report_paths $label $corner "$check-registers" $paths
  if {[llength $through]} {
    set paths [find_timing_paths -through $through -path_delay $side -group_path_count 3 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "report_eco_paths: no $check path passes a used spare"
    }
    report_paths $label $corner "$check-spares" $paths
  }
}
