source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/$design/setup.tcl
source flow/$design/clock.tcl
source flow/lib/timing.tcl

read_physical_views $macro_lefs
read_timing_views {ss ff} $macro_views
load_database $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitic_model
set_repair_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/global_route_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the routes, it picks on
# arrivals without wires: at the top, a register 47 ps ahead of the mean at
# FF, whose budgets called for a hold cell more on every ingress input than
# sign-off, which reads the SDC after the parasitics, finds needed. A level
# that sets route_sdc_after_parasitics reads it again here. The partition
# keeps the released order, with which its sign-off passed.
if { [info exists route_sdc_after_parasitics] && $route_sdc_after_parasitics } {
  read_constraints $sdc_file
  estimate_parasitics -global_routing
}
report_to_file $reports_dir/global_route_before_repair.rpt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

# HOLD CELL TRIM
# Hold cells placed after the tree, on placement parasitics and that
# stage's budget reference, can delay a path more than its hold needs on
# the routed estimates, and then cost its setup: in the top's run g1,
# in_data[100] reached its skid register through three HB4 cells, held by
# +62.8 ps at FF and missed setup by 46.0 ps. A level that lists its hold
# delay cells and sets hold_trim_setup_goal has each hold cell on a path
# below that setup slack swapped for the next shorter delay cell while the
# hold slack through it stays at or above hold_trim_hold_floor in both
# modes; a swap that breaks shift-mode hold is undone. Cells are only
# resized, so no net changes. Returns the number of cells resized.
proc hold_cell_order { } {
  global hold_delay_cells
  # The level lists its hold cells from the shortest delay up.
  return [lreverse $hold_delay_cells]
}

proc trim_hold_cells { goal floor } {
  global sdc_file
  set masters [hold_cell_order]
  set last [expr { [llength $masters] - 1 }]
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^hold[0-9]+$} $name] } {
      continue
    }
    set index [lsearch -exact $masters [[$inst getMaster] getName]]
    if { $index < 0 || $index == $last } {
      continue
    }
    set setup [get_property [get_pins $name/Y] slack_max]
    if { $setup < $goal } {
      lappend candidates [list $setup $name $index]
    }
  }
  set resized {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate - name index
    set pin [get_pins $name/Y]
    if { [get_property $pin slack_max] >= $goal } {
      continue
    }
    set kept $index
    for { set next [expr { $index + 1 }] } { $next <= $last } { incr next } {
      replace_cell [get_cells $name] [lindex $masters $next]
      if { [get_property $pin slack_min] < $floor } {
        break
      }
      set kept $next
    }
    set now [expr { min($next, $last) }]
    if { $now != $kept } {
      replace_cell [get_cells $name] [lindex $masters $kept]
    }
    if { $kept != $index } {
      lappend resized [list $name $index]
    }
  }
  # Shift mode: a resized cell whose hold slack fell below the floor there
  # gets its master back.
  set ::SIGNOFF_MODE shift
  read_constraints $sdc_file
  estimate_parasitics -global_routing
  set undone 0
  foreach entry $resized {
    lassign $entry name index
    if { [get_property [get_pins $name/Y] slack_min] < $floor } {
      replace_cell [get_cells $name] [lindex $masters $index]
      incr undone
    }
  }
  set ::SIGNOFF_MODE func
  read_constraints $sdc_file
  estimate_parasitics -global_routing
  puts [format "hold cell trim: %d candidates below %.1f ps of setup, %d resized, %d undone for shift hold" \
    [llength $candidates] $goal [llength $resized] $undone]
  return [expr { [llength $resized] - $undone }]
}

# REPAIR ON ROUTED ESTIMATES
# Repair is incremental, so only the nets whose cells moved or changed are
# routed again.
global_route -start_incremental
# Long nets came out of extraction with up to 40% more slew than their
# global-route estimate (454 ps at SS against the 320 ps limit on band nets
# of the top), so design repair keeps a margin.
repair_design -slew_margin 30 -cap_margin 20 -verbose
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -verbose
set protected [func_critical_nets 150]
set ::SIGNOFF_MODE shift
read_constraints $sdc_file
estimate_parasitics -global_routing
set_dont_touch $protected
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -verbose
unset_dont_touch $protected
set ::SIGNOFF_MODE func
read_constraints $sdc_file
if { [info exists hold_trim_setup_goal] } {
  estimate_parasitics -global_routing
  trim_hold_cells $hold_trim_setup_goal $hold_trim_hold_floor
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/global_route_incremental.rpt
estimate_parasitics -global_routing

# CHECKS
global_connect
set faults [check_supplies 0]
incr faults [check_macro_placement]
if { $faults > 0 } {
  flow_fail "design after global routing has $faults faults"
}

write_stage 5_1_grt

# REPORTS
source flow/lib/reports.tcl
source flow/lib/timing.tcl
report_timing_corners $reports_dir/global_route_timing.rpt "After global routing and repair, global route parasitics" {ss ff}
report_area $reports_dir/global_route_area.rpt
