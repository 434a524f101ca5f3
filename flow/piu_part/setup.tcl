set sdc_file constraints/piu_part.sdc
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeram_32x46.lef]
set macro_views [list \
  [platform_macro_view fakeram7_64x256] \
  [platform_macro_view fakeram_32x46]]

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set top_signal_layer M6
set supply_pin_layer M6
set pin_layer M5

# OUTLINE
# The core's north edge lies on both the row and the M4 track grid (a
# multiple of 2.16 um), so the row SRAMs can be flush with it and keep their
# pins on track. A margin of one row keeps the outer rails inside the die.
set core_margin_x 0.432                ;# 8 sites, 9 M5 tracks
set core_margin_y 0.27
set core_height 127.17                 ;# north edge at 127.44 = 59 x 2.16 um
set target_utilization 0.54            ;# final, routed
set place_density 0.62

# GROWTH FROM SYNTHESIS TO ROUTING
# Repair and tree as measured on clean-2's final partition against its
# scan netlist: resizing, repair buffers and spares 3.0%, clock tree 4.0%.
# Trial t1c (release 1.1 RTL, hold cells treated at their cause) grew by
# the same 7.1% to global route, with 2,065 hold cells of 0.0729 um2 for
# 4,267 flops. About 2,300 are expected in the routed partition, so hold
# cells are sized at 0.039 um2 a flop (clean-2: 6,946 cells, 0.091).
set repair_growth 0.03                 ;# timing and design repair, spares
set tree_growth 0.04                   ;# clock tree
set hold_area_per_flop 0.039           ;# hold cells, um2
set hold_buffers_per_macro_input 5     ;# room beside the SRAM pins

# SCAN
set scan_domains {clk {0 1 2 3 4 5 6 7}}

# PLACEMENT
set spare_cells 1
set utilization_band {0.50 0.58}       ;# floorplan check, projected to the routed partition
set final_utilization_band {0.535 0.55} ;# floorplan check of the routed partition
set final_hold_cells 3000              ;# floorplan check of the routed partition
