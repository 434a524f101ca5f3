# CLOCK TREE
# Mean arrival of the clock at the flops, the figure that the top balances
# its partition pins against. Clock gate inputs are not flops and are left
# out.
proc mean_register_clock_arrival { } {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || ![string is double $arrival] } {
      flow_fail "clock pin [get_full_name $pin] has no arrival"
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  if { $count == 0 } {
    flow_fail "no flop clock pin found"
  }
  return [list [expr { $total / $count }] $count]
}

# Every clock buffer below a net, found through buffers alone, so the walk
# stops at clock gates and sinks.
proc clock_tree_buffers { root_net } {
  set buffers {}
  set pending [list $root_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getIoType] != "INPUT" || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set child [[$inst findITerm Y] getNet]
      if { $child != "NULL" } {
        lappend buffers $inst
        lappend pending $child
      }
    }
  }
  return $buffers
}

# SHIFT-MODE HOLD REPAIR
# Shift runs at 10 ns, so its hold repair sees no setup limit and puts delay
# cells on paths that func needs fast (two HB4 cells, 257 ps at SS, on the
# out_ready path to a packer clock gate in clean-2). The nets of func paths
# within the margin are kept from it.
proc func_critical_nets { margin } {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    if { [catch { get_property $path points } points] } {
      continue
    }
    foreach point $points {
      if { [catch { get_property $point pin } pin] } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net != "" && $net != "NULL" } {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return [dict values $nets]
}

proc report_timing_corners { path title corners } {
  report_to_file $path {
    puts $title
    puts ""
    puts "All loaded corners ([join $corners {, }])"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach corner $corners {
      puts ""
      puts "Corner $corner, worst setup and hold endpoints"
      report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
      report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
      report_clock_skew -setup -scenes $corner -digits 1
      report_clock_skew -hold -scenes $corner -digits 1
    }
    puts ""
    puts "Worst setup paths"
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
    puts ""
    puts "Worst hold paths"
    report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1
  }
}

proc report_clock_stage { directory } {
  lassign [mean_register_clock_arrival] latency count
  report_to_file $directory/clock_latency.rpt {
    puts [format "mean latency %.1f ps over %d flops, slowest loaded corner" $latency $count]
  }
  report_timing_corners $directory/cts_timing.rpt "After the clock tree and repair, placement parasitics" {ss ff}
  report_area $directory/cts_area.rpt
}
