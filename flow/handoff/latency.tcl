# CLOCK LATENCY
# The earliest and latest register arrival of every clock and edge, as
# report_clock_latency prints them with the partitions' internal latency.
# A line of any other form stops the session, so that a change in the
# report cannot leave a value out.
proc clock_latencies { text source } {
  set latencies [dict create]
  set clock ""
  set edge ""
  foreach line [split $text \n] {
    if { [regexp {^Clock (\S+)$} $line -> clock] } {
      set edge ""
    } elseif { [regexp {^(rise|fall) -> (rise|fall)$} $line -> from to] } {
      if { $clock eq "" || $from ne $to } {
        error "$source: unexpected section '$line'"
      }
      set edge $from
    } elseif { [regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) latency$} $line -> early late] } {
      if { $edge eq "" || [dict exists $latencies $clock $edge] } {
        error "$source: latency line out of place: '$line'"
      }
      dict set latencies $clock $edge [dict create min $early max $late]
    } elseif { ![regexp {^\s*$|^\s+min\s+max$|^-+$| source latency$| network latency \S+$| internal clock latency$| skew$} $line] } {
      error "$source: unparsed line '$line'"
    }
  }
  if { [dict size $latencies] == 0 } {
    error "$source: no clock latency reported"
  }
  dict for {clock edges} $latencies {
    foreach edge {rise fall} {
      if { ![dict exists $edges $edge] } {
        error "$source: no $edge latency of $clock"
      }
    }
  }
  return $latencies
}

# CLOCK TREE PATHS
# write_timing_model writes every arc without the 5% derates. OpenSTA
# derates the data arcs of a view but adds a clock tree path unchanged as
# internal latency, and where the latest register lies inside a partition
# the model stops at the partition's clock pin, which put the top's minimum
# above its maximum at SS and TT. So each clock tree path value of the model
# is set to the earliest or latest register arrival that the session
# measures, derated and with the partitions' internal latency. The
# measurement must follow write_timing_model, which gives other arcs when
# the timing has been updated ahead of it.
proc write_clock_tree_paths { model_file lib_file latency_report } {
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
}
