source flow/lib/setup.tcl
source flow/$design/setup.tcl

read_physical_views $macro_lefs
load_database $build_dir/5_1_grt.odb

# DETAILED ROUTE
# The router stops at 64 rounds. A design that still has markers then is
# written anyway, and the count is judged in the final stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports_dir/detail_route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1

write_stage 5_2_route
