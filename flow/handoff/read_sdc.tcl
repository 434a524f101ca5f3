# SETTINGS
set design $::env(DESIGN)
set level_dir $::env(HANDOFF_LEVEL_DIR)
set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set project_figures $::env(HANDOFF_FIGURES)
set report_file $::env(HANDOFF_REPORT)
set corners {ss tt ff}
set tolerance 0.0015                   ;# ps, the written file keeps 1 fs
source flow/handoff/figures.tcl

proc check_fail { message } {
  puts stderr "SDC CHECK ERROR: $message"
  exit 1
}

proc require_files { args } {
  foreach path $args {
    if { ![file readable $path] } {
      check_fail "missing input $path"
    }
  }
}

set netlist $level_dir/$design.v
set spef_files [lmap corner $corners { string cat $level_dir/${design}_$corner.spef }]
require_files $sdc_file $project_figures $::env(HANDOFF_LIBRARIES) $netlist {*}$spef_files

# SELF-CONTAINED
# The written file must not reach for the sign-off installation, the mode
# variable or the environment.
set file [open $sdc_file]
set text [read $file]
close $file
foreach pattern {{^\s*source\M} {/opt/signoff} {at_mean_arrival} {mean_clock_arrival} {SIGNOFF_MODE} {::env}} {
  if { [regexp -line -- "^.*(?:$pattern).*\$" $text line] } {
    check_fail "$sdc_file depends on the sign-off installation or the session: $line"
  }
}
unset -nocomplain ::env(SIGNOFF_MODE)

# VIEWS
suppress_msg 1212
define_corners {*}$corners
set file [open $::env(HANDOFF_LIBRARIES)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line corner lib
  require_files $lib
  read_liberty -corner $corner $lib
}
close $file

read_verilog $netlist
if { ![link_design $design] } {
  check_fail "linking $design failed"
}
foreach corner $corners spef $spef_files {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
set output [captured_output { read_sdc $sdc_file }]
puts -nonewline $output
set complaints [regexp -all -inline -line {^.*(Warning|Error|not found).*$} $output]
if { [llength $complaints] > 0 } {
  check_fail "$sdc_file reads with complaints:\n[join [lrange $complaints 0 9] \n]"
}
if { [namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne "" } {
  check_fail "reading $sdc_file loaded the sign-off installation's procedures"
}

# COMPARISON
set written_figures [file rootname $report_file].figures
write_timing_figures $written_figures $corners

proc read_figures { path } {
  set figures [dict create]
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    dict set figures [lrange $line 0 end-1] [lindex $line end]
  }
  close $file
  return $figures
}
set project [read_figures $project_figures]
set written [read_figures $written_figures]

set differences {}
set largest 0.0
foreach key [lsort -unique [concat [dict keys $project] [dict keys $written]]] {
  set label [join $key]
  if { ![dict exists $project $key] || ![dict exists $written $key] } {
    set project_value [expr { [dict exists $project $key] ? [dict get $project $key] : "none" }]
    set written_value [expr { [dict exists $written $key] ? [dict get $written $key] : "none" }]
    lappend differences "$label: project $project_value, written $written_value"
    continue
  }
  set difference [expr { abs([dict get $project $key] - [dict get $written $key]) }]
  set largest [expr { max($largest, $difference) }]
  if { $difference > $tolerance } {
    lappend differences "$label: project [dict get $project $key], written [dict get $written $key]"
  }
}

set ports 0
foreach key [dict keys $project] {
  if { [string match *_port [lindex $key 2]] } {
    incr ports
  }
}
set file [open $report_file w]
puts $file "$design, $mode: [file tail $sdc_file] read in plain sta, against the project SDC read with the final database"
puts $file ""
puts $file [format "%-6s %-6s %14s %14s %14s %14s" corner check "worst project" "worst written" "total project" "total written"]
foreach corner $corners {
  foreach check {setup hold} {
    puts $file [format "%-6s %-6s %14s %14s %14s %14s" $corner $check \
      [dict get $project [list $corner $check worst]] [dict get $written [list $corner $check worst]] \
      [dict get $project [list $corner $check total]] [dict get $written [list $corner $check total]]]
  }
}
puts $file ""
puts $file "unconstrained endpoints: project [dict get $project {unconstrained endpoints}],\
  written [dict get $written {unconstrained endpoints}]"
puts $file "port path endpoints compared (corner, check and direction): $ports"
puts $file [format "largest difference: %.4f ps, tolerance %.4f ps" $largest $tolerance]
if { [llength $differences] > 0 } {
  puts $file "differences: [llength $differences]"
  foreach line [lrange $differences 0 19] {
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
if { [llength $differences] > 0 } {
  check_fail "[llength $differences] figures differ between the project SDC and $sdc_file"
}
