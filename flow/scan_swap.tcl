# ============================================================================
# scan_swap.tcl
# Swap of every flop to its scan twin
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_stage 2_1_floorplan ss

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flops have two more pins, so dbInst swapMaster refuses them. Each
# flop is rebuilt under its own name with its nets, SE goes to scan_en and
# SI is left open for the chain stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx\d)_ASAP7_75t_(SL|L|R)$} $master_name -> base vt]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"

# ----------------------------------------------------------------------------
# Leftover flops
# ----------------------------------------------------------------------------

set leftover {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend leftover "[$inst getName] ([$master getName])"
  }
}
if {[llength $leftover]} {
  error "scan_swap: flops without a scan twin: [join [lrange $leftover 0 9] {, }]"
}

write_stage 2_2_scan
