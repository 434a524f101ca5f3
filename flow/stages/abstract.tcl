source flow/lib/setup.tcl
source flow/$design/setup.tcl
source flow/handoff/figures.tcl
source flow/handoff/latency.tcl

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

if { [string match 6_* $source_stage] } {
  set ::clock_tree_built 1
}
read_view_constraints $sdc_file

set_parasitic_model
if { [string match 3_* $source_stage] } {
  estimate_parasitics -placement
} elseif { $source_stage == "6_final" } {
  read_spef $build_dir/6_final_$view.spef
} else {
  flow_fail "abstract from $source_stage: parasitics for this stage are not set up"
}

set_clock_latency -source 0 [all_clocks]
set lib_file $build_dir/${design}_$view.lib
set model_file $build_dir/${design}_$view.model.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model_file

# CLOCK TREE PATHS
# The view takes this session's derated register arrivals as its clock tree
# paths, as the hand-off views do, because the top adds those values
# unchanged. A view from before the tree keeps the model's values.
if { [info exists ::clock_tree_built] } {
  write_clock_tree_paths $model_file $lib_file $reports_dir/clock_tree_paths_$view.rpt
} else {
  file copy -force $model_file $lib_file
}

# CLOCK LATENCY
# The top balances its partition pins at each corner against the mean clock
# arrival at the partition's registers, midway between early and late as
# the port budgets count it. It is measured here, with one corner loaded and
# the clock port undriven as in the view, and after the view is written,
# because the view took 7 to 14 ps more clock-to-output when the timing had
# been updated ahead of write_timing_model. A view from before the tree
# gives none, so a top cannot balance against it.
if { [info exists ::clock_tree_built] } {
  set latency [mean_clock_arrival clk]
  report_to_file $reports_dir/clock_latency_$view.rpt {
    puts [format "mean latency %.1f ps at %s, clock port undriven" $latency $view]
  }
}
