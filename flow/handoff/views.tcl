source flow/handoff/setup.tcl
source flow/handoff/figures.tcl
source flow/handoff/latency.tcl

set view $::env(VIEW)
read_physical_views $macro_lefs

# LEF
if { $view == "lef" } {
  load_database $source_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  exit 0
}

# LIBERTY, ONE CORNER
# Written as the partition's views are: one corner loaded, its own
# parasitics, and no driving cell on the clock ports, which
# write_timing_model would otherwise add to every arc.
read_timing_views $view $macro_views
load_database $source_dir/6_final.odb

set ::clock_tree_built 1
read_view_constraints $sdc_file

set_parasitic_model
require_files $source_dir/6_final_$view.spef
read_spef $source_dir/6_final_$view.spef

set_clock_latency -source 0 [all_clocks]

# The partition's view is the one that its build wrote and the top was
# signed off with, so it is copied rather than written again.
set lib_file $handoff_dir/${design}_$view.lib
set model_file $build_dir/${design}_$view.model.lib
if { [info exists ::env(HANDOFF_VIEW_SOURCE)] } {
  require_files $::env(HANDOFF_VIEW_SOURCE)
  file copy -force $::env(HANDOFF_VIEW_SOURCE) $model_file
} else {
  write_timing_model -library_name ${design}_$view -cell_name $design $model_file
}

write_clock_tree_paths $model_file $lib_file $::env(HANDOFF_LATENCY)
