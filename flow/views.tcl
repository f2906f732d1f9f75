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
  if {[llength [lsort -unique $output_loads]] != 1} {
    error "views: the model needs one output load in the SDC, found '$output_loads'"
  }
  set output_load [lindex $output_loads 0]

  # The reset pins are asynchronous, and the SDC bounds each one into its
  # synchronizers from the pin without clock latency. The model writer would
  # turn that bound into a setup arc against the period and latency of the
  # capturing clock, which holds neither, so the model carries no arc for
  # the resets.
  set_false_path -from [get_ports {rst_n ring_rst_n}]

  # The output tables are flat timing at each load of the axis, late and
  # early, with the derates of the SDC on cells and wires. A load set after
  # the SPEF is read does not reach the reduced parasitics of the net, so the
  # SPEF is read again at every load.
  set load_axis {1.25 2.5 5 10 20 40 80}
  set load_sweep $::build_dir/${design}_${corner}_loads.tsv
  set stream [open $load_sweep w]
  puts $stream [join {load port transition side arrival slew} \t]
  foreach load $load_axis {
    set_load $load [all_outputs]
    read_spef -corner $corner $::build_dir/6_final.spef
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      foreach transition {rise fall} {
        foreach side {min max} {
          set arrival ""
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set time [sta::time_sta_ui [[$paths next] arrival]]
            if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
              set arrival $time
            }
          }
          $paths finish
          if {$arrival eq ""} {
            error "views: no $side $transition arrival at $name"
          }
          puts $stream [join [list $load $name $transition $side $arrival \
            [get_property $port slew_${side}_$transition]] \t]
        }
      }
    }
  }
  close $stream
  set_load $output_load [all_outputs]
  read_spef -corner $corner $::build_dir/6_final.spef

  # The data inputs take each transition of the axis in turn, and the delays
  # of the whole block are written to SDF at each one. The clock pins keep an
  # ideal edge.
  set transition_axis {5 10 20 40 80 160 320}
  set data_inputs [all_inputs -no_clocks]
  foreach transition $transition_axis {
    set_input_transition $transition $data_inputs
    write_sdf -digits 4 -no_timestamp $::build_dir/${design}_${corner}_${transition}ps_nominal.sdf
  }

  # Derated delays are annotated from SDF in place of the derates, because
  # write_timing_model sets the derates aside and would write a model
  # without on-chip variation. The SDF holds early delays as minimum and
  # late ones as maximum, so every setup and hold value sees both sides.
  unset_timing_derate
  set derate_options {}
  foreach derate $derates {
    lappend derate_options --derate $derate
  }
  set models {}
  foreach transition $transition_axis {
    set nominal_sdf $::build_dir/${design}_${corner}_${transition}ps_nominal.sdf
    set derated_sdf $::build_dir/${design}_${corner}_${transition}ps_derated.sdf
    set model $::build_dir/${design}_${corner}_${transition}ps.lib.part
    puts [exec python3 flow/sdf_derate.py $nominal_sdf $derated_sdf {*}$derate_options]
    read_sdf $derated_sdf
    set_input_transition $transition $data_inputs
    report_annotated_delay
    write_timing_model -library_name ${design}_$corner -cell_name $design $model
    lappend models --model $transition=$model
    file delete $nominal_sdf $derated_sdf
  }

  # Constraint tables over the input transition, output tables over the
  # load, and the early companion with the earliest clock to output
  set early_library $::build_dir/${design}_${corner}_early.lib
  puts [exec python3 flow/model_tables.py {*}$models --loads $load_sweep \
    --late $::build_dir/${design}_$corner.lib --early $early_library --early-name ${design}_${corner}_early]

  # Supply pins
  set supply_options {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supply_options --[string tolower [$bterm getSigType]] [$bterm getName]
    }
  }
  foreach library [list $::build_dir/${design}_$corner.lib $early_library] {
    puts [exec python3 flow/model_supplies.py $library {*}$supply_options]
  }
  foreach {option model} $models {
    file delete [lindex [split $model =] 1]
  }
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
