# SETTINGS
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set design [setting FLAT_DESIGN piu]
set out_dir [setting FLAT_OUT build/flat]
set top_dir [setting FLAT_TOP_DIR build/piu]
set part_dir [setting FLAT_PART_DIR build/piu_part]
set modes {func shift}
set corners {ss tt ff}
set huge 1e20

proc session_dir { mode corner } {
  global out_dir design
  return $out_dir/${design}_${mode}_${corner}
}

proc require_files { args } {
  foreach path $args {
    if { ![file readable $path] } {
      error "missing input $path"
    }
  }
}

# Runs a script with its report output captured and, unless echo is 0, copied
# to the log. An error in the script is raised again after the copy.
proc captured { script { echo 1 } } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $script } message options]
  set output [sta::redirect_string_end]
  if { $echo } {
    puts -nonewline $output
  }
  if { $status } {
    return -options $options $message
  }
  return $output
}

proc note_time { step } {
  puts "$step: [expr { [clock seconds] - $::started }] s"
}

proc ps { seconds } {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# FLOW SETTINGS
# The Liberty lists and SRAM views are taken from the flow's own setup files,
# command by command, so this check reads the same files as the flow.
proc source_commands { path patterns } {
  require_files $path
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if { ![info complete $command] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [string trim $command]] } {
        uplevel #0 $command
        lappend found $pattern
      }
    }
    set command ""
  }
  foreach pattern $patterns {
    if { $pattern ni $found } {
      error "$path has no command matching '$pattern'"
    }
  }
}

# Views outside the platform are the partition's timing models, which stay
# out because the partition is read as its netlist.
proc sram_views { } {
  global platform_dir macro_views
  set views {}
  foreach view $macro_views {
    set inside 1
    dict for {corner file} $view {
      if { ![string match $platform_dir/* $file] } {
        set inside 0
      }
    }
    if { $inside && $view ni $views } {
      lappend views $view
    }
  }
  return $views
}

# LINK CHECKS
# Physical-only cells (taps, fill) have no Liberty and come in as black boxes
# without pins. A black box with pins would be a cell that is not timed.
proc check_link { } {
  global design
  set empty [dict create]
  set timed 0
  foreach inst [get_cells -hierarchical *] {
    if { ![$inst is_leaf] } {
      continue
    }
    if { [$inst liberty_cell] ne "NULL" } {
      incr timed
      continue
    }
    set pins [$inst pin_iterator]
    set connected [$pins has_next]
    $pins finish
    if { $connected } {
      error "instance [get_full_name $inst] ([get_property $inst ref_name]) has no timing view"
    }
    dict incr empty [get_property $inst ref_name]
  }
  puts "Linked $design: $timed timed cells"
  dict for {cell count} $empty {
    puts "Left without timing: $count $cell (no pins)"
  }

  if { $design ne "piu" } {
    return {}
  }
  set partitions [get_cells -quiet -filter "ref_name == piu_part" *]
  if { [llength $partitions] == 0 } {
    error "piu has no instance of piu_part"
  }
  set names {}
  foreach inst $partitions {
    if { [$inst is_leaf] } {
      error "[get_full_name $inst] is linked as a leaf cell, not as the partition netlist"
    }
    lappend names [get_full_name $inst]
  }
  set names [lsort -dictionary $names]
  puts "Partitions from the netlist: $names"
  return $names
}

# ANNOTATION CHECK
# A driver without loads (an unused input port, a spare cell's output, a
# clock tree's dummy load) has no parasitics in the SPEF and is left out. A
# driver with loads, or a report line that is not understood, fails.
proc has_load { pin } {
  set net [$pin net]
  if { $net eq "NULL" } {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set found 0
  while { [$pins has_next] } {
    set other [$pins next]
    if { $other ne $pin && [$other is_leaf] && [$other is_load] } {
      set found 1
      break
    }
    if { $other ne $pin && [$other is_top_level_port] && [$other is_load] } {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

proc check_annotation { report_file } {
  set output [captured { report_parasitic_annotation -report_unannotated } 0]
  set file [open $report_file w]
  puts -nonewline $file $output
  close $file

  set headers 0
  set unloaded 0
  set loaded {}
  foreach line [split $output \n] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { [regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count] } {
      incr headers
      continue
    }
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      error "annotation report: unparsed line '$line'"
    }
    if { [has_load $pin] } {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if { $headers != 2 } {
    error "annotation report: expected two counts, found $headers"
  }
  puts "Drivers without parasitics and without loads: $unloaded"
  if { [llength $loaded] > 0 } {
    error "[llength $loaded] loaded nets without parasitics, first [lrange $loaded 0 9]"
  }
}

# CLOCK LATENCY
# The latency at each register's clock pin, early and late, from the
# arrival of its rising edge less the time of the clock edge that launched
# it. The groups are the design's own registers and each partition copy.
proc latency_group { name partitions } {
  foreach partition $partitions {
    if { [string match $partition/* $name] } {
      return $partition
    }
  }
  return $::design
}

proc register_latencies { partitions skip_cells } {
  set found [dict create]
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { $cell in $skip_cells } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set group [latency_group [get_full_name $pin] $partitions]
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if { $path eq "NULL" || $path eq ""
           || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark] } {
        incr unclocked
        continue
      }
      set edge [expr { $mark eq "^" ? "rise" : "fall" }]
      set time [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]
      dict lappend found [list $clock $group $side] $time
    }
  }
  puts "Register clock pins without a propagated clock arrival (early and late counted apart): $unclocked\n"
  return $found
}

proc report_latencies { latencies } {
  puts [format "%-8s %-8s %9s %10s %10s %10s %10s" clock group registers "early min" "early mean" "late mean" "late max"]
  set means [dict create]
  foreach key [lsort -dictionary [dict keys $latencies]] {
    lassign $key clock group side
    if { $side ne "max" || ![dict exists $latencies [list $clock $group min]] } {
      continue
    }
    set early [dict get $latencies [list $clock $group min]]
    set late [dict get $latencies $key]
    set early_mean [expr { [tcl::mathop::+ {*}$early] / [llength $early] }]
    set late_mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
    dict set means $clock $group [list $early_mean $late_mean]
    puts [format "%-8s %-8s %9d %10s %10s %10s %10s" $clock $group [llength $late] \
      [ps [tcl::mathfunc::min {*}$early]] [ps $early_mean] [ps $late_mean] [ps [tcl::mathfunc::max {*}$late]]]
  }
  puts ""
  dict for {clock groups} $means {
    if { ![dict exists $groups piu] } {
      continue
    }
    lassign [dict get $groups piu] top_early top_late
    dict for {group pair} $groups {
      if { $group eq "piu" } {
        continue
      }
      lassign $pair early late
      puts [format "%s: %s mean minus top mean, late %s ps, early %s ps" \
        $clock $group [ps [expr { $late - $top_late }]] [ps [expr { $early - $top_early }]]]
    }
  }
}

# Skew and slack on the worst paths that cross a partition boundary.
proc report_boundary { partitions } {
  foreach direction {input output} {
    set pins {}
    foreach partition $partitions {
      lappend pins {*}[get_pins -filter "direction == $direction" $partition/*]
    }
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 200 -endpoint_path_count 1]
      set skews {}
      set worst $::huge
      foreach end $ends {
        lappend skews [$end clk_skew]
        set worst [expr { min($worst, [$end slack]) }]
      }
      set label [expr { $direction eq "input" ? "into" : "out of" }]
      set check [expr { $side eq "max" ? "setup" : "hold" }]
      if { [llength $ends] == 0 } {
        puts "\n$check paths $label the partitions: none"
        continue
      }
      puts [format "\n%s paths %s the partitions: %d endpoints, worst slack %s ps, clock skew %s to %s ps" \
        $check $label [llength $ends] [ps $worst] [ps [tcl::mathfunc::min {*}$skews]] [ps [tcl::mathfunc::max {*}$skews]]]
      report_checks -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 2
    }
  }
}

proc report_to { path script } {
  sta::redirect_file_begin $path
  set status [catch { uplevel 1 $script } message options]
  sta::redirect_file_end
  if { $status } {
    return -options $options $message
  }
}

# SESSION
proc run_session { mode corner } {
  global design top_dir part_dir platform_dir macro_views huge
  set ::started [clock seconds]
  set dir [session_dir $mode $corner]
  file mkdir $dir
  file delete $dir/result.txt

  # Views
  source_commands flow/lib/setup.tcl {
    {set platform_dir *} {set platform_lib_dir *} {set vt_tags *}
    {proc standard_cell_libraries *} {proc platform_macro_view *}
  }
  source_commands flow/piu_part/setup.tcl {{set macro_views *}}
  set views [sram_views]
  source_commands flow/piu/setup.tcl {{set partition_dir *} {set macro_views *}}
  lappend views {*}[sram_views]
  set cell_libraries [standard_cell_libraries $corner]
  set sram_libraries {}
  foreach view [lsort -unique $views] {
    lappend sram_libraries [dict get $view $corner]
  }

  set part_netlist $part_dir/6_final.v
  set part_spef $part_dir/6_final_$corner.spef
  set top_netlist $top_dir/6_final.v
  set top_spef $top_dir/6_final_$corner.spef
  set inputs [list {*}$cell_libraries {*}$sram_libraries $part_netlist $part_spef]
  if { $design eq "piu" } {
    lappend inputs $top_netlist $top_spef
  }
  set sdc_file [setting FLAT_SDC constraints/$design.sdc]
  lappend inputs $sdc_file
  require_files {*}$inputs

  # Libraries
  # The platform's SIMPLE libraries warn about timing groups on output pins,
  # which the flow suppresses too.
  suppress_msg 1212
  foreach lib $cell_libraries {
    read_liberty $lib
  }
  set sram_cells {}
  foreach lib $sram_libraries {
    set before [get_libs *]
    read_liberty $lib
    foreach library [get_libs *] {
      if { $library ni $before } {
        foreach cell [get_lib_cells [get_name $library]/*] {
          lappend sram_cells [get_name $cell]
        }
      }
    }
  }

  note_time "Libraries read"

  # Netlists
  read_verilog $part_netlist
  if { $design eq "piu" } {
    read_verilog $top_netlist
  }
  captured {
    if { ![link_design $design] } {
      error "linking $design failed"
    }
  }
  set partitions [check_link]
  note_time "Netlists linked"

  # Parasitics
  set spef_output [captured {
    if { $design eq "piu" } {
      read_spef $top_spef
      foreach partition $partitions {
        read_spef -path $partition $part_spef
      }
    } else {
      read_spef $part_spef
    }
  }]
  set misses [regexp -all -inline -line {^.*not found.*$} $spef_output]
  if { [llength $misses] > 0 } {
    error "SPEF names objects that do not exist:\n[join [lrange $misses 0 9] \n]"
  }
  check_annotation $dir/annotation.rpt
  note_time "Parasitics read"

  # Constraints
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  set sdc_output [captured {
    read_sdc $sdc_file

    # The top's SDC derates only its own SRAM. The partition's SRAMs have a
    # typical view only as well, so their wider derate is taken from the
    # partition's SDC.
    if { $design eq "piu" } {
      source_commands constraints/piu_part.sdc {{set_timing_derate * \[get_lib_cells *}}
    }
  }]
  set misses [regexp -all -inline -line {^.*not found.*$} $sdc_output]
  if { [llength $misses] > 0 } {
    error "$sdc_file names objects that do not exist:\n[join $misses \n]"
  }
  foreach clock [all_clocks] {
    if { ![get_property $clock is_propagated] } {
      error "clock [get_name $clock] is not propagated"
    }
  }

  note_time "Constraints read"

  # Figures
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  if { abs($setup_wns) > $huge || abs($hold_wns) > $huge } {
    error "no constrained setup or hold path"
  }
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns [sta::total_negative_slack_cmd min]
  set setup_violations [sta::endpoint_violation_count max]
  set hold_violations [sta::endpoint_violation_count min]
  note_time "Timing updated"

  # Reports
  report_to $dir/constraints.rpt {
    puts -nonewline $sdc_output
    foreach name [lsort [array names ::clock_arrival::chosen]] {
      puts "Port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
    }
    check_setup -verbose
  }
  report_to $dir/setup.rpt {
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 2
  }
  report_to $dir/hold.rpt {
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 2
  }
  report_to $dir/skew.rpt {
    report_clock_skew -setup -digits 2
    report_clock_skew -hold -digits 2
    puts "\nClock latency at register clock pins (ps), SRAM clock pins left out\n"
    report_latencies [register_latencies $partitions $sram_cells]
    if { [llength $partitions] > 0 } {
      report_boundary $partitions
    }
  }

  set figures [list [ps $setup_wns] [ps $hold_wns] [ps $setup_tns] [ps $hold_tns] $setup_violations $hold_violations]
  set verdict [expr { $setup_wns < 0 || $hold_wns < 0 ? "fail" : "pass" }]
  set seconds [expr { [clock seconds] - $::started }]
  puts [format "Flat %s %s %s: setup WNS %s ps, hold WNS %s ps, TNS %s / %s ps, violating endpoints %d / %d, %s in %d s" \
    $design $mode $corner {*}$figures $verdict $seconds]
  set file [open $dir/result.txt w]
  puts $file [list $verdict $mode $corner {*}$figures $seconds]
  close $file
  return $verdict
}

# SUMMARY
proc write_summary { path } {
  global modes corners design
  set failures 0
  set lines [list [format "%-6s %-6s %10s %10s %14s %14s %10s %10s  %s" \
    mode corner "setup WNS" "hold WNS" "setup TNS" "hold TNS" "setup ends" "hold ends" result]]
  foreach mode $modes {
    foreach corner $corners {
      set result [session_dir $mode $corner]/result.txt
      if { ![file readable $result] } {
        lappend lines [format "%-6s %-6s  no result: the session did not finish, see its log" $mode $corner]
        incr failures
        continue
      }
      set file [open $result]
      set fields [string trim [read $file]]
      close $file
      set verdict [lindex $fields 0]
      if { $verdict eq "error" } {
        lappend lines [format "%-6s %-6s  error: %s" $mode $corner [lindex $fields 3]]
        incr failures
      } elseif { $verdict in {pass fail} && [llength $fields] == 10 } {
        lassign $fields verdict - - setup_wns hold_wns setup_tns hold_tns setup_violations hold_violations
        lappend lines [format "%-6s %-6s %10s %10s %14s %14s %10s %10s  %s" \
          $mode $corner $setup_wns $hold_wns $setup_tns $hold_tns $setup_violations $hold_violations $verdict]
        if { $verdict ne "pass" } {
          incr failures
        }
      } else {
        lappend lines [format "%-6s %-6s  unreadable result: %s" $mode $corner $fields]
        incr failures
      }
    }
  }
  lappend lines "" "Slack in ps. Ends are the violating endpoints." \
    "Flat timing of $design: [expr { $failures ? "FAIL, $failures of [expr { [llength $modes] * [llength $corners] }] sessions" : "PASS" }]"
  file mkdir [file dirname $path]
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  return $failures
}

# MAIN
if { [setting FLAT_STEP session] eq "summary" } {
  if { [catch { write_summary [setting FLAT_SUMMARY $out_dir/summary.txt] } failures] } {
    puts stderr "FLAT TIMING ERROR: $failures"
    exit 1
  }
  exit [expr { $failures > 0 }]
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER ss]
if { $mode ni $modes || $corner ni $corners || $design ni {piu piu_part} } {
  puts stderr "FLAT TIMING ERROR: design $design, mode $mode, corner $corner: expected piu or piu_part, one of $modes and one of $corners"
  exit 1
}
sta::set_thread_count [setting FLAT_THREADS 1]
if { [catch { run_session $mode $corner } verdict] } {
  puts stderr "FLAT TIMING ERROR: $verdict"
  set dir [session_dir $mode $corner]
  file mkdir $dir
  set file [open $dir/result.txt w]
  puts $file [list error $mode $corner [lindex [split $verdict \n] 0]]
  close $file
  exit 1
}
exit [expr { $verdict ne "pass" }]
