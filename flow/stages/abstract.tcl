source flow/lib/setup.tcl
source flow/$design/setup.tcl

set view $::env(VIEW)
set source_stage $::env(ABSTRACT_SOURCE)
read_physical_views $macro_lefs

# LEF
if { $view == "lef" } {
  load_database $build_dir/$source_stage.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  exit 0
}

# LIBERTY, ONE CORNER
read_timing_views $view $macro_views
load_database $build_dir/$source_stage.odb

# The view is written without a driving cell on the clock port, which
# write_timing_model would otherwise add to every arc of the model. The
# SDC's other drivers stay.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {
  set data_inputs [dict create]
  foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_full_name $port] 1
  }
  set ports {}
  foreach port [lindex $args end] {
    if { [dict exists $data_inputs [get_full_name $port]] } {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
if { [string match 6_* $source_stage] } {
  set ::clock_tree_built 1
}
read_constraints $sdc_file
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_parasitic_model
if { [string match 3_* $source_stage] } {
  estimate_parasitics -placement
} elseif { $source_stage == "6_final" } {
  read_spef $build_dir/6_final_$view.spef
} else {
  flow_fail "abstract from $source_stage: parasitics for this stage are not set up"
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
