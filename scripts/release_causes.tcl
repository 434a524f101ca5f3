source flow/lib/setup.tcl
source flow/$design/setup.tcl

# SETTINGS
proc required_setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    flow_fail "$name is not set"
  }
  return $::env($name)
}

set out_dir [required_setting CAUSES_OUT]
file mkdir $out_dir

# CONNECTIVITY
# A synthesized netlist in CAUSES_NETLIST is read instead of the routed
# database, for its connectivity alone.
if { [info exists ::env(CAUSES_NETLIST)] } {
  read_physical_views $macro_lefs
  load_netlist $::env(CAUSES_NETLIST)
  set connectivity_file $out_dir/connectivity_synth.tsv
} else {
  set source_dir [required_setting CAUSES_SOURCE]
  load_database $source_dir/6_final.odb
  set connectivity_file $out_dir/connectivity.tsv
}
set block [ord::get_db_block]
set file [open $connectivity_file w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  puts $file [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
foreach inst [$block getInsts] {
  puts $file [join [list cell [$inst getName] [[$inst getMaster] getName]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if { $net eq "NULL" || [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    puts $file [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] [$net getName]] \t]
  }
}
close $file
puts "Connectivity written: [llength [$block getInsts]] cells"
if { [info exists ::env(CAUSES_NETLIST)] } {
  exit 0
}

set endpoint_file $out_dir/hold_endpoints.tsv
if { ![file exists $endpoint_file] } {
  puts "No $endpoint_file yet, so no paths are timed"
  exit 0
}

# TIMING SESSION
read_timing_views {ff} $macro_views
read_spef $source_dir/6_final_ff.spef
set ::clock_tree_built 1
# Early and late derates apply to the two sides of a path, as in sign-off.
sta::set_analysis_type_cmd on_chip_variation

set classes [dict create]
set file [open $endpoint_file]
foreach line [split [read $file] \n] {
  if { $line eq "" } {
    continue
  }
  if { [llength [split $line \t]] != 2 } {
    flow_fail "$endpoint_file: unparsed line '$line'"
  }
  lassign [split $line \t] class name
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    flow_fail "$endpoint_file: no pin $name"
  }
  dict lappend classes $class $pin
}
close $file
if { [dict size $classes] == 0 } {
  flow_fail "$endpoint_file lists no endpoints"
}

# The delay of a path's hold cells is the sum of their arcs, from the
# arrival at a hold cell's input to the arrival at its output.
proc hold_cell_delay { end } {
  set delay 0.0
  set input_arrival ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set cell [get_property [get_cells -of_objects $pin] full_name]
    if { ![string match hold* $cell] } {
      set input_arrival ""
      continue
    }
    set arrival [get_property $point arrival]
    if { [get_property $pin direction] eq "input" } {
      set input_arrival $arrival
    } elseif { $input_arrival ne "" } {
      set delay [expr { $delay + $arrival - $input_arrival }]
      set input_arrival ""
    }
  }
  return $delay
}

# A flop launches at the early arrival on its clock pin, which is read
# once every path end has been read, because a pin query frees the path
# ends. An input port launches at its own earliest arrival, which the SDC
# counts from the register nearest the mean clock arrival.
proc clock_pin_arrival { start_name } {
  set start [get_pins $start_name]
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if { [get_property $pin lib_pin_name] in {CLK clk} } {
      return [get_property $pin arrival_min_rise]
    }
  }
  flow_fail "startpoint $start_name has no clock pin"
}

set timed [dict create]
set paths [open $out_dir/hold_paths.tsv w]
puts $paths [join {mode class endpoint startpoint slack_ps launch_ps capture_ps hold_cells_ps} \t]
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_constraints $sdc_file
  dict for {class pins} $classes {
    set ends [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
    dict incr timed $class [llength $ends]
    set rows {}
    foreach end $ends {
      set start [get_property $end startpoint]
      set launch ""
      if { [$start is_top_level_port] } {
        set launch [get_property [lindex [get_property $end points] 0] arrival]
      }
      lappend rows [list [get_full_name [get_property $end endpoint]] [get_full_name $start] \
        [sta::time_sta_ui [$end slack]] $launch [sta::time_sta_ui [$end target_clk_delay]] \
        [hold_cell_delay $end]]
    }
    set ranked {}
    foreach row $rows {
      lassign $row endpoint start slack launch capture held
      if { $launch eq "" } {
        set launch [clock_pin_arrival $start]
      }
      puts $paths [join [list $mode $class $endpoint $start [format %.2f $slack] \
        [format %.2f $launch] [format %.2f $capture] [format %.2f $held]] \t]
      lappend ranked [list [expr { $slack - $held }] $endpoint]
    }
    puts "$mode $class: [llength $ends] of [llength $pins] endpoints timed"

    # Worst paths of the class as if its hold cells were gone
    if { [llength $ranked] == 0 } {
      continue
    }
    report_to_file $out_dir/hold_${mode}_$class.rpt {
      foreach item [lrange [lsort -real -index 0 $ranked] 0 2] {
        report_checks -path_delay min -to [lindex $item 1] -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1
      }
    }
  }
}
close $paths

# In shift no clock passes the platform's clock gate views, so the flops
# behind a gate are timed in func alone. A class with no path in either
# mode has been read wrongly.
foreach class [dict keys $classes] {
  if { ![dict exists $timed $class] || [dict get $timed $class] == 0 } {
    flow_fail "no hold path to the $class endpoints in either mode"
  }
}
