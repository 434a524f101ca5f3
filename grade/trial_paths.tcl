source flow/lib/setup.tcl
source flow/$design/setup.tcl
if { [info exists ::env(TRIAL_SDC)] } {
  set sdc_file $::env(TRIAL_SDC)
}

set stage $::env(TRIAL_STAGE)
set out_dir $::env(TRIAL_OUT)
file mkdir $out_dir

read_physical_views $macro_lefs
read_timing_views ss $macro_views
load_database $build_dir/$stage.odb
if { [regexp {^[456]_} $stage] } {
  set ::clock_tree_built 1
}
read_constraints $sdc_file
set_parasitic_model
if { [info exists ::env(TRIAL_SPEF)] } {
  read_spef $::env(TRIAL_SPEF)
} else {
  estimate_parasitics -placement
}

# CLASSES
# A path is sorted by its end pins and clocks, first match wins.
set memories {fakeram7_64x256 fakeram_32x46 fakeram_256x128}

proc pin_kind { pin } {
  global memories
  if { [$pin is_top_level_port] } {
    set name [get_full_name $pin]
    if { [string match scan_* $name] } {
      return scan_port
    }
    if { [string match reg_* $name] } {
      return register_port
    }
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if { $master in $memories } {
    return memory
  }
  if { $master eq "piu_part" } {
    return partition
  }
  if { [string match ICG* $master] && [get_property $pin lib_pin_name] in {ENA SE} } {
    return gate_enable
  }
  return register
}

proc path_class { start end start_clock end_clock } {
  global design
  set kinds [list [pin_kind $start] [pin_kind $end]]
  if { $start_clock ne $end_clock } {
    return register_crossing
  }
  if { "register_port" in $kinds } {
    return register_port
  }
  if { "scan_port" in $kinds } {
    return scan_port
  }
  if { "port" in $kinds } {
    if { $design eq "piu" } {
      return top_port
    }
    return partition_port
  }
  if { "partition" in $kinds } {
    return strip_crossing
  }
  if { "memory" in $kinds || "gate_enable" in $kinds } {
    return memory_or_gate_enable
  }
  if { $design eq "piu" } {
    return top_internal
  }
  return partition_internal
}

# A path bounded by set_max_delay from a port may have no clock at an end.
proc clock_name { clock } {
  if { $clock eq "" || $clock eq "NULL" } {
    return none
  }
  return [get_property $clock full_name]
}

# PATHS
# Every endpoint's worst setup path within 150 ps of failing.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -unique_paths_to_endpoint -slack_max 150]
if { [llength $paths] == 0 } {
  flow_fail "no setup path within 150 ps of failing"
}
set table [open $out_dir/${design}_$stage.tsv w]
puts $table [join {class slack_ps startpoint endpoint start_clock end_clock} \t]
set worst [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  set class [path_class $start $end $start_clock $end_clock]
  puts $table [join [list $class [format %.1f $slack] [get_full_name $start] [get_full_name $end] \
                     $start_clock $end_clock] \t]
  if { ![dict exists $worst $class] } {
    dict set worst $class [list $slack 0 0.0 $start $end]
  }
  lassign [dict get $worst $class] worst_slack count total first_start first_end
  if { $slack < 0 } {
    incr count
    set total [expr { $total + $slack }]
  }
  if { $slack < $worst_slack } {
    set worst_slack $slack
    set first_start $start
    set first_end $end
  }
  dict set worst $class [list $worst_slack $count $total $first_start $first_end]
}
close $table

# SUMMARY
report_to_file $out_dir/${design}_${stage}_classes.rpt {
  puts "Setup at SS, $stage of $design, [llength $paths] endpoints within 150 ps"
  puts [format "%-22s %10s %9s %10s  %s" class worst_ps failing tns_ps "worst endpoint"]
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack count total start end
    puts [format "%-22s %10.1f %9d %10.1f  %s" $class $slack $count $total [get_full_name $end]]
  }
}
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack count total start end
  report_to_file $out_dir/${design}_${stage}_$class.rpt {
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1
  }
}
puts "TRIAL PATHS written to $out_dir"
