source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/$design/setup.tcl
source flow/$design/clock.tcl
source flow/lib/timing.tcl

read_physical_views $macro_lefs
read_timing_views {ss ff} $macro_views
load_database $build_dir/3_place.odb
read_constraints $sdc_file
set_parasitic_model
set_repair_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# NAMES
# The scan port buffers are named after their ports (scan_in[0].buffer),
# which the parasitics readers take for a bus and then cannot find. They
# get plain names here.
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(scan_(in|out))\[([0-9]+)\]\.buffer$} [$inst getName] -> port - bit] } {
    $inst rename ${port}_${bit}_buffer
  }
}
foreach net [[ord::get_db_block] getNets] {
  if { [regexp {^(scan_(in|out))\[([0-9]+)\]\.buffer$} [$net getName] -> port - bit] } {
    $net rename ${port}_${bit}_buffer
  }
}

# CLOCK TREE
build_clock_tree
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, so
# the SDC is read again now that the tree gives that arrival.
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_to_file $reports_dir/cts_before_repair.rpt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_clock_skew -digits 1
}

# SETUP REPAIR
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
# Hold is repaired in func, and then in shift, where the scan inputs take
# the flops' data. The SDC of each mode is read in turn.
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -verbose
set protected [func_critical_nets 150]
set ::SIGNOFF_MODE shift
read_constraints $sdc_file
estimate_parasitics -placement
set_dont_touch $protected
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -verbose
unset_dont_touch $protected
set ::SIGNOFF_MODE func
read_constraints $sdc_file
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
global_connect
set faults [check_supplies 0]
incr faults [check_macro_placement]
if { $faults > 0 } {
  flow_fail "design after the clock tree has $faults faults"
}

write_stage 4_cts

# REPORTS
source flow/lib/reports.tcl
source flow/lib/timing.tcl
report_clock_stage $reports_dir
