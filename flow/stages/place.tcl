source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/$design/setup.tcl

read_physical_views $macro_lefs
read_timing_views ss $macro_views
load_database $build_dir/3_1_place_gp.odb
read_constraints $sdc_file
set_parasitic_model
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# TIE CELLS
# Registers that synthesis keeps although their input is constant share one
# tie cell per level, whose net then crossed the partition (728 ps of slew
# at SS in clean-2). Each load gets a tie cell of its own beside it.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

estimate_parasitics -placement

# DESIGN REPAIR
# The scan enable and test mode reach every flop, but func holds them
# constant and repair_design then leaves them alone. Their case analysis is
# lifted for the repair, so that shift mode finds them buffered, and set
# again as the func SDC has it.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Hold is repaired after the clock tree.
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
global_connect
set faults [check_supplies 0]
incr faults [check_macro_placement]
if { $faults > 0 } {
  flow_fail "placed design has $faults faults"
}

write_stage 3_place

# REPORTS
source flow/lib/reports.tcl
report_placement $reports_dir

# SMALL PICTURE
# The full picture of a partition runs to over a megabyte, and the top's
# cells are too small to be drawn at all, so a placement density map
# without the cells is kept beside it for the repository.
file delete -force $reports_dir/place_small.png
save_image -width 1200 -display_option {Nets/* false} -display_option {{Instances/StdCells/*} false} \
  -display_option {{Heat Maps/Placement Density} true} $reports_dir/place_small.png
if { ![file exists $reports_dir/place_small.png] } {
  flow_fail "no picture written to $reports_dir/place_small.png"
}
