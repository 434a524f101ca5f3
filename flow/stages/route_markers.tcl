source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/$design/setup.tcl
source flow/lib/eco.tcl

# ROUTING MARKERS
# The route-eco stage's detailed route can end with markers that its own
# iterations do not clear: clean-6's partition kept 27 (19 of them shorts
# on M2 between new repair nets and their neighbours) from the first
# iteration to the 64th, after a retry for a pin without access. Here the
# wires of every net named in a marker are taken up and those nets are
# routed again on their guides, in passes that repeat while markers remain
# and their count falls, three at most. A database without markers is
# passed on unchanged.
set source $build_dir/5_3_eco.odb
set target $build_dir/5_4_markers.odb
set source_report $reports_dir/route_eco_drc.rpt
set max_passes 3

# Nets named in the markers of a router report, and the marker count. A
# marker line that names no net (an obstruction or a pin alone) is counted
# and leaves nothing to take up.
proc marker_nets { report } {
  require_files $report
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  set names {}
  foreach line [split $text \n] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend names $name
      }
    }
  }
  return [list $count [lsort -unique $names]]
}

proc find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net == "NULL" } {
    flow_fail "routing markers: no net $name"
  }
  return $net
}

lassign [marker_nets $source_report] markers names
set lines [list "route-eco markers: $markers, on [llength $names] nets"]
if { $markers == 0 } {
  # The copy keeps the source's date, which would leave the target older
  # than its stamp and make the stage run again on every make.
  file copy -force $source $target
  file mtime $target [clock seconds]
  report_to_file $reports_dir/route_markers.rpt {
    puts [lindex $lines 0]
    puts "nothing to route again; the route-eco database passed on unchanged"
  }
  exit 0
}

read_physical_views $macro_lefs
load_database $source
set unrouted 0
for { set pass 1 } { $pass <= $max_passes && $markers > 0 && [llength $names] > 0 } { incr pass } {
  # A supply net in a marker keeps its special wires.
  set names [lmap name $names {
    if { [[find_net $name] getSigType] in {POWER GROUND} } { continue }
    set name
  }]
  foreach name $names {
    set net [find_net $name]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set report $reports_dir/route_markers_$pass.rpt
  lassign [route_changed_nets $names $report] new_markers unrouted access_retries
  lappend lines [format "pass %d: wires of %d nets taken up, %d markers after (%d nets after a pin without access, %d left without wires)" \
    $pass [llength $names] $new_markers $access_retries $unrouted]
  puts [lindex $lines end]
  if { $unrouted > 0 } {
    break
  }
  set falling [expr { $new_markers < $markers }]
  lassign [marker_nets $report] markers names
  if { !$falling } {
    break
  }
}

report_to_file $reports_dir/route_markers.rpt {
  foreach line $lines {
    puts $line
  }
  puts "markers left: $markers"
}
if { $unrouted > 0 } {
  flow_fail "routing markers: $unrouted nets left without wires (see $reports_dir/route_markers.rpt)"
}
write_db $target
