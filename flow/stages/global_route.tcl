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
report_to_file $reports_dir/global_route_before_repair.rpt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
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
