# ============================================================================
# report_eco_paths.tcl
# Worst paths into the registers that an ECO changed
# ============================================================================

source flow/load.tcl

set database  $::env(PATHS_DB)
set spef      $::env(PATHS_SPEF)
set corner    $::env(PATHS_CORNER)
set label     $::env(PATHS_LABEL)
set registers $::env(PATHS_REGISTERS)

# The SDC picks its reference registers from the extracted tree, and the
# parasitics are read again once its loads are set, as sign-off does
read_db $database
read_libraries $corner
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

# Data pins of the changed registers, found by their names without the
# suffix of their inferred type
set wanted [dict create]
set file [open $registers]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    dict set wanted [string trim $line] 1
  }
}
close $file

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

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "report_eco_paths: no $check path reaches the changed registers"
  }
  foreach path $paths {
    set cells 0
    set new 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      incr cells
      if {[string match eco11_* [get_full_name [get_cells -of_objects $pin]]]} {
        incr new
      }
    }
    puts [format "ECOPATH %s %s %s %.1f ps from %s to %s, %d cells, %d new" $label $corner $check \
      [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $cells $new]
  }
}
