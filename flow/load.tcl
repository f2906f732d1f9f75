# ============================================================================
# load.tcl
# Libraries, corners and stage database handling
# ============================================================================

set ::build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set ::platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::report_dir   $::build_dir/reports
file mkdir $::report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set ::vt_flavours {L R SL}
set ::macro_names {fakeram_256x64 fakeram7_64x256}

# Corner name to the ASAP7 Liberty corner tag
set ::corner_tags {ss SS ff FF tt TT}

proc read_lefs {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_names {
    read_lef $lef_dir/$macro.lef
  }
}

proc read_libraries {corners} {
  set lib_dir $::platform_dir/lib/NLDM
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $::corner_tags $corner]
    foreach vt $::vt_flavours {
      foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz
                     SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
        set pattern [string map [list * ${vt}VT_${tag}_nldm] asap7sc7p5t_$group]
        read_liberty -corner $corner $lib_dir/$pattern
      }
    }
    # The SRAM views are typical only and serve every corner
    foreach macro $::macro_names {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics estimate
# ----------------------------------------------------------------------------

proc read_constraints {} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  read_sdc constraints/func.sdc
  source $::platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc read_stage {name corners} {
  read_db $::build_dir/$name.odb
  read_libraries $corners
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
}
