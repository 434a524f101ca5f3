source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/$design/setup.tcl
source flow/$design/eco.tcl

read_physical_views $macro_lefs
read_timing_views ss $macro_views
load_database $build_dir/2_floorplan.odb
read_constraints $sdc_file
set_parasitic_model
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# PORT BUFFERS
# Every port gets its own buffer beside the pin, so the timing view shows
# one small, equal load on each input.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# The partial blockages of the floorplan only steer global placement. The
# detailed placer treats every blockage as a hard keep-out, which would bar
# the hold buffers meant for that room, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] < 100.0 } {
    odb::dbBlockage_destroy $blockage
  }
}

# SCAN CHAINS
scan_stitch $scan_domains scan_in scan_out $reports_dir/scan_chains.rpt

# SPARES
if { $spare_cells } {
  place_spare_cells
  global_connect
}

# CHECKS
estimate_parasitics -placement
if { [check_constrained] > 0 } {
  flow_fail "unconstrained or unclocked endpoints after global placement"
}

write_stage 3_1_place_gp
