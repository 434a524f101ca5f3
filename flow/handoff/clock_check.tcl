# SETTINGS
set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set view_file $::env(HANDOFF_VIEW)
set latency_report $::env(HANDOFF_LATENCY)
set report_file $::env(HANDOFF_REPORT)
set tolerance 1.0                      ;# ps
source flow/handoff/figures.tcl
source flow/handoff/latency.tcl

proc check_fail { message } {
  puts stderr "CLOCK CHECK ERROR: $message"
  exit 1
}

foreach path [list $view_file $latency_report] {
  if { ![file readable $path] } {
    check_fail "missing input $path"
  }
}

# MEASURED
set file [open $latency_report]
set text [read $file]
close $file
if { [catch { clock_latencies $text $latency_report } measured] } {
  check_fail $measured
}

# VIEW
# The view is instantiated alone with its clock pins on ports, so the
# values compared are the ones that OpenSTA takes from the view as internal
# latency.
read_liberty $view_file
set module ${design}_view
set clocks [dict keys $measured]
foreach clock $clocks {
  if { [llength [get_lib_pins -quiet */$design/$clock]] != 1 } {
    check_fail "$view_file has no pin $clock on $design"
  }
}
set netlist [file rootname $report_file].v
set file [open $netlist w]
puts $file "module $module ([join $clocks {, }]);"
foreach clock $clocks {
  puts $file "  input $clock;"
}
puts $file "  $design u_view ([join [lmap clock $clocks { string cat .$clock ($clock) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $netlist
if { ![link_design $module] } {
  check_fail "linking $module failed"
}
foreach clock $clocks {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
if { [catch { clock_latencies [captured_output { report_clock_latency -include_internal_latency -digits 3 }] \
                $view_file } viewed] } {
  check_fail $viewed
}

# COMPARISON
set problems {}
set largest 0.0
set rows {}
foreach clock $clocks {
  foreach edge {rise fall} {
    if { ![dict exists $viewed $clock $edge] } {
      lappend problems "$clock $edge: no clock tree path in the view"
      continue
    }
    set row [list $clock $edge]
    foreach path {min max} {
      set view_value [dict get $viewed $clock $edge $path]
      set measured_value [dict get $measured $clock $edge $path]
      set difference [expr { abs($view_value - $measured_value) }]
      set largest [expr { max($largest, $difference) }]
      if { $difference > $tolerance } {
        lappend problems "$clock $edge $path: view $view_value ps, measured $measured_value ps"
      }
      lappend row $view_value $measured_value
    }
    if { [dict get $viewed $clock $edge min] > [dict get $viewed $clock $edge max] } {
      lappend problems "$clock $edge: minimum [dict get $viewed $clock $edge min] ps above maximum\
        [dict get $viewed $clock $edge max] ps in the view"
    }
    lappend rows $row
  }
}

set file [open $report_file w]
puts $file "$design, $corner: clock tree paths of [file tail $view_file] against the latency measured on the database"
puts $file ""
puts $file [format "%-8s %-5s %10s %10s %10s %10s" clock edge "min view" "measured" "max view" "measured"]
foreach row $rows {
  puts $file [format "%-8s %-5s %10.3f %10.3f %10.3f %10.3f" {*}$row]
}
puts $file ""
puts $file [format "largest difference: %.3f ps, tolerance %.3f ps" $largest $tolerance]
if { [llength $problems] > 0 } {
  puts $file "problems: [llength $problems]"
  foreach line $problems {
    puts $file "  $line"
  }
  puts $file "RESULT: FAIL"
} else {
  puts $file "RESULT: PASS"
}
close $file

set file [open $report_file]
puts [read $file]
close $file
if { [llength $problems] > 0 } {
  check_fail "[llength $problems] clock tree path values of $view_file are wrong"
}
