set sdc_file constraints/piu.sdc
set partition_dir build/piu_part
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $partition_dir/piu_part.lef]
set macro_views [list \
  [platform_macro_view fakeram_256x128] \
  [dict create \
    ss $partition_dir/piu_part_ss.lib \
    tt $partition_dir/piu_part_tt.lib \
    ff $partition_dir/piu_part_ff.lib]]

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set pin_layer M5
set west_pin_layers {M4 M6}

# OUTLINE
# The strip's height is the partition's plus the two bands, and its width
# five times that. A channel of 8.208 um (19 steps of 0.432 um) keeps every
# partition origin on both the site and the M5 track grid. The north band
# is 64 rows, not 52: at 52 the global route overflowed on M2 and M4 above
# part1 and part2, where the row bus to the outer partitions passes over
# the inner partitions' band registers.
set core_margin_x 0.432
set core_margin_y 0.27
set north_band 17.28                   ;# 64 rows: the row bus and the band registers
set south_band 7.02                    ;# 26 rows: results, register port, scan
set partition_channel 8.208
set aspect_ratio 5.0
set packer_width 79.92                 ;# between the output SRAMs' bands, 185 steps of 0.432 um
set place_density 0.45
set side_band_density 30               ;# bands outside the centre column, global placement only
set end_density 0                      ;# ends beside the partitions, global placement only

# GROWTH FROM SYNTHESIS TO ROUTING
set hold_buffers_per_macro_input 5

# SCAN
set scan_domains {clk {32 33 34} reg_clk {35}}

# PLACEMENT
set spare_cells 1                      ;# clusters for a metal-only ECO at the top
set utilization_band {0.0 0.54}            ;# own cells over the area outside the macros

# GLOBAL ROUTE
set route_sdc_after_parasitics 1       ;# input budgets' reference picked on routed wires
set hold_trim_setup_goal 20.0          ;# ps, hold cells on paths below it may shrink
set hold_trim_hold_floor 15.0          ;# ps, hold slack they keep (flow margin + 5 for flat timing)

# REPORTS
set picture_density 1                  ;# own cells too small to draw at this scale
