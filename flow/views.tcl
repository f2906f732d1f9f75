# ============================================================================
# views.tcl
# Abstract, timing model and mode constraints for integration
# ============================================================================

source flow/load.tcl

set view   $::env(VIEW)
set design cuitzeo_mnc

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $::build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::build_dir/$design.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Only one corner is loaded. With ss and ff both loaded, the ff model gets
# the clock-to-output times of ss.
if {$view eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  read_stage 6_final $corner
  read_spef -corner $corner $::build_dir/6_final.spef

  # The model is written without the port driving cells. A driving cell's
  # delay on the clock port would enter every arc, and the integrator's own
  # clock tree drives that port.
  rename set_driving_cell project_set_driving_cell
  proc set_driving_cell {args} {}

  # The output load of the SDC is kept by value for the output tables below
  set output_loads {}
  rename set_load project_set_load
  proc set_load {args} {
    upvar #0 output_loads output_loads
    lappend output_loads [lsearch -inline -regexp $args {^[0-9.]+$}]
    project_set_load {*}$args
  }

  # The derates of the SDC are kept by name, because write_timing_model sets
  # them aside and would write a model without on-chip variation
  set derates {}
  rename set_timing_derate project_set_timing_derate
  proc set_timing_derate {args} {
    upvar #0 derates derates
    foreach word $args {
      if {[string match -* $word] && $word ni {-early -late -cell_delay -net_delay}} {
        error "views: set_timing_derate $word cannot be carried into the model"
      }
    }
    set cell_types {-}
    set last [lindex $args end]
    if {![string match -* $last] && ![string is double -strict $last]} {
      set cell_types [get_name $last]
    }
    set side   [expr {"-early" in $args ? "early" : "late"}]
    set kind   [expr {"-net_delay" in $args ? "net" : "cell"}]
    set factor [lsearch -inline -regexp $args {^[0-9.]+$}]
    foreach cell_type $cell_types {
      lappend derates "$side,$kind,$factor[expr {$cell_type eq "-" ? "" : ",$cell_type"}]"
    }
    project_set_timing_derate {*}$args
  }

  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  foreach command {set_driving_cell set_load set_timing_derate} {
    rename $command {}
    rename project_$command $command
  }

  # Derated delays are annotated from SDF in place of the derates, so that
  # every arc of the model holds the same late and early delays as sign-off
  set nominal_sdf $::build_dir/${design}_${corner}_nominal.sdf
  set derated_sdf $::build_dir/${design}_${corner}_derated.sdf
  write_sdf -digits 4 -no_timestamp $nominal_sdf
  set derate_options {}
  foreach derate $derates {
    lappend derate_options --derate $derate
  }
  puts [exec python3 flow/sdf_derate.py $nominal_sdf $derated_sdf {*}$derate_options]
  read_sdf $derated_sdf
  unset_timing_derate
  report_annotated_delay

  write_timing_model -library_name ${design}_$corner -cell_name $design \
    $::build_dir/${design}_$corner.lib

  # Each output table is the arrival at the SDC load, wire included, plus the
  # driver's library delay for the whole external load once more. The tables
  # are shifted back by that delay, so that they hold the arrival exactly at
  # the SDC load, and the driver's part for other loads, which no annotation
  # reaches, is derated.
  if {[llength [lsort -unique $output_loads]] != 1} {
    error "views: the model needs one output load in the SDC, found '$output_loads'"
  }
  set output_load [lindex $output_loads 0]
  foreach side {early late} {
    set cell_derate($side) 1.0
  }
  foreach derate $derates {
    lassign [split $derate ,] side kind factor cell_type
    if {$kind eq "cell" && $cell_type eq ""} {
      set cell_derate($side) $factor
    }
  }
  puts [exec python3 flow/model_derate.py $::build_dir/${design}_$corner.lib \
    --load $output_load --factor $cell_derate(late)]

  # Supply pins
  set supply_options {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supply_options --[string tolower [$bterm getSigType]] [$bterm getName]
    }
  }
  puts [exec python3 flow/model_supplies.py $::build_dir/${design}_$corner.lib {*}$supply_options]

  # A model arc holds one delay, the late one. The early companion is written
  # from early delays on both sides and lends only its output tables, so
  # that hold at the receiving registers sees the earliest clock to output.
  set early_sdf $::build_dir/${design}_${corner}_early.sdf
  set early_raw $::build_dir/${design}_${corner}_early_raw.lib
  puts [exec python3 flow/sdf_derate.py $nominal_sdf $early_sdf --early {*}$derate_options]
  read_sdf $early_sdf
  write_timing_model -library_name ${design}_${corner}_early -cell_name $design $early_raw
  puts [exec python3 flow/model_derate.py $early_raw --load $output_load --factor $cell_derate(early)]
  puts [exec python3 flow/model_early.py $::build_dir/${design}_$corner.lib $early_raw \
    $::build_dir/${design}_${corner}_early.lib --library-name ${design}_${corner}_early]
  file delete $nominal_sdf $derated_sdf $early_sdf $early_raw
  exit
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The case analysis on scan_en and test_mode stays in, unlike in the tree
# stages of the flow. The port budgets take their reference registers from
# the extracted tree at both corners.
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_stage 6_final {ss ff}
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $::build_dir/${design}_$mode.sdc
  exit
}

error "views: unknown VIEW '$view', expected lef, liberty or sdc"
