source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/$design/setup.tcl

read_physical_views $macro_lefs
read_timing_views ss $macro_views
load_netlist $build_dir/1_synth.v
read_constraints $sdc_file
set_parasitic_model
set_dont_use $dont_use_cells

source flow/$design/floorplan.tcl

# CHECKS
set faults [check_macro_placement]
incr faults [check_supplies 1]
if { $faults > 0 } {
  flow_fail "floorplan has $faults faults"
}

write_stage 2_floorplan
