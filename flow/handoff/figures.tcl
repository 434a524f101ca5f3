# TIMING FIGURES
# Both sessions of the SDC check write the same figures: worst and total
# slack at each corner, the count of unconstrained endpoints, and the worst
# slack at every endpoint of a path from an input port or to an output port,
# which is where a budget lost or changed in writing would show.
proc captured_output { script } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $script } message options]
  set output [sta::redirect_string_end]
  if { $status } {
    return -options $options $message
  }
  return $output
}

proc write_timing_figures { path corners } {
  set file [open $path w]
  set output [captured_output { check_setup -verbose -unconstrained_endpoints }]
  if { [regexp {There (?:is|are) (\d+) unconstrained endpoints?} $output -> count] } {
    puts $file "unconstrained endpoints $count"
  } elseif { [string trim $output] eq "" } {
    puts $file "unconstrained endpoints 0"
  } else {
    error "check_setup printed an unexpected report:\n$output"
  }
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $file [format "%s %s worst %.3f" $corner $check [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      puts $file [format "%s %s total %.3f" $corner $check [total_negative_slack -scene $corner -$side]]
      foreach {direction option ports} [list from -from [all_inputs -no_clocks] to -to [all_outputs]] {
        set slacks [dict create]
        foreach end [find_timing_paths $option $ports -path_delay $side -scenes $corner \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          set name [get_full_name [$end pin]]
          set slack [sta::time_sta_ui [$end slack]]
          if { ![dict exists $slacks $name] || $slack < [dict get $slacks $name] } {
            dict set slacks $name $slack
          }
        }
        if { [dict size $slacks] == 0 } {
          error "no $check path $direction the ports at $corner"
        }
        foreach name [lsort -dictionary [dict keys $slacks]] {
          puts $file [format "%s %s %s_port %s %.3f" $corner $check $direction $name [dict get $slacks $name]]
        }
      }
    }
  }
  close $file
}
