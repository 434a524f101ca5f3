source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/$design/setup.tcl

read_physical_views $macro_lefs
read_timing_views ss $macro_views
load_database $build_dir/$::env(CHECK_STAGE).odb
read_constraints $sdc_file
puts "FLOW CHECK constraints: $sdc_file read, every name matched"
set_parasitic_model
estimate_parasitics -placement

set faults [check_constrained]
incr faults [check_macro_placement]
incr faults [check_supplies 1]
if { $faults > 0 } {
  flow_fail "$::env(CHECK_STAGE) of $design has $faults faults"
}
puts "FLOW CHECK passed: $::env(CHECK_STAGE) of $design"
