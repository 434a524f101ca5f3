source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/$design/setup.tcl
source flow/$design/power.tcl
source flow/lib/eco.tcl

set corners {ss tt ff}
read_physical_views $macro_lefs
read_timing_views $corners $macro_views
load_database $build_dir/5_4_markers.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitic_model

# NAMES
# Nets and cells named after a scan port bit (scan_in[2].scan) are taken
# for a bus by the parasitics readers, which then cannot find them. They get
# plain names before anything is written.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if { [regexp {^(scan_(in|out))\[([0-9]+)\]\.(.+)$} [$object getName] -> port - bit rest] } {
    $object rename ${port}_${bit}_$rest
  }
}

# A net named like a cell is written as one Verilog identifier for both,
# which no reader accepts, so the net takes a suffix.
set cell_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set cell_names [$inst getName] 1
}
foreach net [[ord::get_db_block] getNets] {
  if { [dict exists $cell_names [$net getName]] } {
    $net rename [$net getName]_net
  }
}

# AREA BEFORE FILL
source flow/lib/reports.tcl
report_area $reports_dir/final_area.rpt

# FILL
place_fill

# CHECKS
set faults [check_supplies 0]
incr faults [check_macro_placement]
if { $faults > 0 } {
  flow_fail "final design has $faults faults"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# EXTRACTION
# The platform has one set of extraction rules, so each corner's SPEF is
# the same extraction under that corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build_dir/6_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# The port budgets count from the mean arrival at the registers, which the
# SDC reads when it is sourced, so it is read again on the extracted wires.
read_constraints $sdc_file

# REPORTS
source flow/lib/timing.tcl
report_timing_corners $reports_dir/final_timing.rpt "Routed design, extracted parasitics" $corners
report_picture $reports_dir/final.png

# ROUTING MARKERS
# Counted from the ECO stage's routing, the last the design had.
require_files $reports_dir/route_eco_drc.rpt
set file [open $reports_dir/route_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
report_to_file $reports_dir/final_drc.rpt {
  puts "detailed route markers: $markers"
}

# POWER AND IR DROP
# Typical corner with a toggle rate of 0.1 on every input, which is the
# flow's estimate. Sign-off reads the activity of the bench's workload.
set_power_activity -input -activity 0.1
set_power_activity -input_port clk -activity 2.0
report_to_file $reports_dir/final_power.rpt {
  report_power -scene tt -digits 4
}
set power [sta::design_power [sta::find_scene tt]]
set total_mw [expr { ([lindex $power 3] - [lindex $power 19]) * 1e3 }]
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power_mw $master] } {
    set macro_mw [dict get $macro_power_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $macro_mw * 1e-3 }] -corner tt
    set total_mw [expr { $total_mw + $macro_mw }]
  }
}
report_to_file $reports_dir/power_total.rpt {
  puts [format "total power %.4f mW at tt, cells from the flow's activity, macros at their fixed figures" $total_mw]
}
set_supply_sources
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch { analyze_power_grid -net $net -corner tt {*}$supply_source_options \
    -voltage_file $reports_dir/ir_$net.csv } message]
  set output [utl::teeStringEnd]
  if { $status } {
    flow_fail "grid analysis of $net: $message"
  }
  if { ![regexp {Worstcase IR drop:\s+([-+0-9.e]+)\s*V} $output -> drop] ||
       ![regexp {Percentage drop\s*:\s+([-+0-9.e]+)\s*%} $output -> percent] } {
    flow_fail "grid analysis of $net printed no worst drop"
  }
  save_image -width 1200 -display_option {Nets/* false} -display_option {{Heat Maps/IR Drop} true} \
    $reports_dir/ir_$net.png
  report_to_file $reports_dir/ir_$net.rpt {
    puts $output
    puts [format "worst drop %.2f mV, %.2f%% of the supply" [expr { $drop * 1e3 }] $percent]
  }
}
