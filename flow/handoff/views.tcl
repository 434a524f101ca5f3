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

# CLOCK TREE PATHS
# write_timing_model writes every arc without the 5% derates. OpenSTA
# derates the data arcs of the view but adds a clock tree path unchanged as
# internal latency, and where the latest register lies inside a partition
# the model stops at the partition's clock pin, which put the top's minimum
# above its maximum at SS and TT. So each clock tree path value is set to
# the earliest or latest register arrival measured here, derated and with
# the partitions' internal latency. The measurement follows the model,
# which gives other arcs when the timing has been updated ahead of it.
set latency_report $::env(HANDOFF_LATENCY)
set text [captured_output { report_clock_latency -include_internal_latency -digits 3 }]
set file [open $latency_report w]
puts -nonewline $file $text
close $file
set latencies [clock_latencies $text $latency_report]

set file [open $model_file]
set lines [split [read $file] \n]
close $file
set pin ""
set path ""
set edge ""
set replaced [dict create]
set output {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set path ""
    set edge ""
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set path ""
    set edge ""
  } elseif { [regexp {timing_type : (min|max)_clock_tree_path;} $line -> path] } {
    if { ![dict exists $latencies $pin] } {
      flow_fail "$model_file: clock tree path on $pin, which is no clock of the session"
    }
  } elseif { $path ne "" && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge] } {
  } elseif { $edge ne "" && [regexp {^(\s*values\(")-?[0-9.]+("\);\s*)$} $line -> head tail] } {
    set key [list $pin $path $edge]
    if { [dict exists $replaced $key] } {
      flow_fail "$model_file: a second $path clock tree path on $pin, $edge"
    }
    dict set replaced $key 1
    set line [format "%s%.5f%s" $head [dict get $latencies $pin $edge $path] $tail]
    set edge ""
  }
  lappend output $line
}
foreach clock [dict keys $latencies] {
  foreach path {min max} {
    foreach edge {rise fall} {
      if { ![dict exists $replaced [list $clock $path $edge]] } {
        flow_fail "$model_file: no scalar $path clock tree path on $clock, $edge"
      }
    }
  }
}
set file [open $lib_file w]
puts -nonewline $file [join $output \n]
close $file
