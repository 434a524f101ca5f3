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
