# TIMING
# The SDC carries the derates and uncertainty, so these figures are the
# slow corner's setup as sign-off defines it, with placement parasitics.
proc report_setup { path } {
  report_to_file $path {
    puts "Setup at the slow corner, placement parasitics, ideal clocks"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    puts ""
    puts "Worst endpoints"
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
    puts ""
    puts "Worst paths by start and end point"
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
    puts ""
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1
  }
}

# AREA
# Utilization counts cells, taps and macros over the core, as sign-off does.
proc report_area { path } {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [instance_area $inst]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { [string match TAPCELL* [$master getName]] } {
      set tap_area [expr { $tap_area + $area }]
    } else {
      incr cells
      set cell_area [expr { $cell_area + $area }]
      if { [string match *_ASAP7_75t_SL [$master getName]] } {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
  set die [$block getDieArea]
  set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]
  report_to_file $path {
    puts [format "die           %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
    puts [format "core          %.3f x %.3f um (%.1f um2)" [microns [$core dx]] [microns [$core dy]] $core_area]
    puts [format "cells         %d, %.1f um2" $cells $cell_area]
    puts [format "taps          %.1f um2" $tap_area]
    puts [format "macros        %.1f um2" $macro_area]
    puts [format "utilization   %.1f %%" $utilization]
    puts [format "SLVT cells    %d (%.1f %%)" $slvt [expr { 100.0 * $slvt / max(1, $cells) }]]
  }
  return $utilization
}

# CONGESTION
# A global route of the placed design, kept out of the saved database. Ten
# rip-up rounds, not the router's fifty, which took 36 minutes on an
# overflowing top, so the overflow reported is an upper bound.
proc report_congestion { path } {
  utl::teeStringBegin
  set status [catch { global_route -allow_congestion -verbose -congestion_iterations 10 \
    -congestion_report_file $path.markers } message]
  set output [utl::teeStringEnd]
  if { $status } {
    flow_fail "global route for the congestion report: $message"
  }
  set table {}
  set in_table 0
  foreach line [split $output \n] {
    if { [string match *Final*congestion*report* $line] } {
      set in_table 1
    }
    if { $in_table } {
      lappend table $line
      if { [string match Total* [string trim $line]] } {
        set in_table 0
      }
    }
  }
  if { [llength $table] == 0 } {
    flow_fail "global route printed no usage table"
  }
  report_to_file $path {
    puts "Global route estimate of the placed design"
    puts [join $table \n]
  }
}

# PICTURE
# Cells and macros without the grid, which would hide them. At the top's
# scale a standard cell is under a pixel and is not drawn, so a level can
# ask for the placement density map instead.
proc report_picture { path } {
  global picture_density
  set options [list -display_option {Nets/* false}]
  if { [info exists picture_density] && $picture_density } {
    lappend options -display_option {{Heat Maps/Placement Density} true}
  }
  save_image -width 1200 {*}$options $path
  if { ![file exists $path] } {
    flow_fail "no picture written to $path"
  }
}

proc report_placement { directory } {
  report_setup $directory/place_setup_ss.rpt
  report_area $directory/place_area.rpt
  report_picture $directory/place.png
  report_congestion $directory/place_congestion.rpt
}
