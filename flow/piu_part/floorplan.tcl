set block [ord::get_db_block]
set row_macros [instances_of fakeram7_64x256]
set meta_macros [instances_of fakeram_32x46]
if { [llength $row_macros] != 2 || [llength $meta_macros] != 2 } {
  flow_fail "expected two fakeram7_64x256 and two fakeram_32x46, found [llength $row_macros] and [llength $meta_macros]"
}

# SIZE FROM THE SYNTHESIZED AREA
set db [ord::get_db]

# The scan swap turns each DFFHQNxN into the SDFHxN of the same flavour.
set cell_area 0.0
set flop_count 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
  if { [regsub {^DFFHQN} [$master getName] SDFH twin_name] } {
    incr flop_count
    set twin [$db findMaster $twin_name]
    set scan_area [expr { $scan_area + [master_area $twin] - [master_area $master] }]
  }
}

set macro_area 0.0
foreach inst [macro_instances] {
  set macro_area [expr { $macro_area + [instance_area $inst] }]
}

set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set tap [$db findMaster $tap_master]
set hold_area [expr { $flop_count * $hold_area_per_flop }]
set grown_cell_area [expr { ($cell_area + $scan_area) * (1.0 + $repair_growth + $tree_growth) + $hold_area }]

# Taps stand 25 um apart in alternate rows, so every 50 um in a row, plus
# an end cap at each row end. They are counted on the width found without
# them.
set row_height [microns [[$tap getSite] getHeight]]
set site_width [microns [[$tap getSite] getWidth]]
set row_count [expr { int($core_height / $row_height) }]
set first_width [expr { ($grown_cell_area + $macro_area) / $target_utilization / $core_height }]
set tap_area [expr { $row_count * ($first_width / 50.0 + 2) * [master_area $tap] }]

set core_area [expr { ($grown_cell_area + $tap_area + $macro_area) / $target_utilization }]
# Width is a whole number of 0.432 um steps, the common multiple of the site
# and the M5 track pitch, so pins and straps repeat the same way in every copy.
set width_step 0.432
set core_width [expr { ceil($core_area / $core_height / $width_step) * $width_step }]

report_to_file $reports_dir/floorplan_sizing.rpt {
  puts "Partition sizing from the synthesized netlist"
  puts [format "  standard cells after synthesis    %9.1f um2" $cell_area]
  puts [format "  scan flop swap                    %9.1f um2  (%d flops)" $scan_area $flop_count]
  puts [format "  repair and clock tree             %9.1f um2  (%.0f%% and %.0f%% of the scan netlist)" \
    [expr { ($cell_area + $scan_area) * ($repair_growth + $tree_growth) }] \
    [expr { 100 * $repair_growth }] [expr { 100 * $tree_growth }]]
  puts [format "  hold cells                        %9.1f um2  (%d flops x %.3f um2)" $hold_area \
    $flop_count $hold_area_per_flop]
  puts [format "  taps                              %9.1f um2  (%d rows)" $tap_area $row_count]
  puts [format "  macros                            %9.1f um2" $macro_area]
  puts [format "  expected final area               %9.1f um2" [expr { $grown_cell_area + $tap_area + $macro_area }]]
  puts [format "  core at %.0f%% utilization           %9.1f um2" [expr { 100 * $target_utilization }] $core_area]
  puts [format "  core                              %9.3f x %.3f um" $core_width $core_height]
  puts [format "  die                               %9.3f x %.3f um" \
    [expr { $core_width + 2 * $core_margin_x }] [expr { $core_height + 2 * $core_margin_y }]]
  puts [format "  utilization after synthesis       %9.1f %%" \
    [expr { 100 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
}

# OUTLINE
# A thin margin keeps the outer rails whole inside the die, where the straps
# reach them. The macros sit flush with the core edges, so no short row is
# left beside them without a tap.
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr { $core_x0 + $core_width }]
set core_y1 [expr { $core_y0 + $core_height }]
set die_width [expr { $core_x1 + $core_margin_x }]
set die_height [expr { $core_y1 + $core_margin_y }]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ROW SRAMS
# Flush with the north edge at the west and east sides, pins (west edge of
# the master) turned to face each other across the anchor register and lanes.
set row_macro_height [microns [[[lindex $row_macros 0] getMaster] getHeight]]
set row_macro_width [microns [[[lindex $row_macros 0] getMaster] getWidth]]
set row_macro_y [expr { $core_y1 - $row_macro_height }]
place_macro -macro_name [[lindex $row_macros 0] getName] -orientation MY \
  -location [list $core_x0 $row_macro_y]
place_macro -macro_name [[lindex $row_macros 1] getName] -orientation R0 \
  -location [list [expr { $core_x1 - $row_macro_width }] $row_macro_y]

# METADATA SRAMS
# On the south edge either side of the correction, multiply-add and
# requantization logic, pins facing it. They stand up to 18 nm above the core
# edge, on the first M4 track row, which leaves no row below them.
set meta_macro_width [microns [[[lindex $meta_macros 0] getMaster] getWidth]]
set meta_macro_height [microns [[[lindex $meta_macros 0] getMaster] getHeight]]
set meta_gap [expr { round($core_width / 3.0 / $site_width) * $site_width }]
set meta_west_x [expr { $core_x0 + round(($core_width - $meta_gap) / 2.0 / $site_width) * $site_width - $meta_macro_width }]
set meta_east_x [expr { $meta_west_x + $meta_macro_width + $meta_gap }]
set meta_y [on_m4_track $core_y0]
place_macro -macro_name [[lindex $meta_macros 0] getName] -orientation MY \
  -location [list $meta_west_x $meta_y]
place_macro -macro_name [[lindex $meta_macros 1] getName] -orientation R0 \
  -location [list $meta_east_x $meta_y]

foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}

# HOLD BUFFER ROOM
set macro_halo 1.08
set band_lines {}
foreach inst [macro_instances] {
  lappend band_lines [hold_band $inst $macro_halo $hold_buffers_per_macro_input $hold_buffer 50]
}
report_macros $reports_dir/floorplan_macros.rpt $band_lines

# PINS
# Row-write pins on the north edge between the row SRAMs' bands, in bit
# order, so that the row bus reaches every copy straight from the north band.
# Results, clock, reset and scan leave on the south edge between the
# metadata SRAMs.
set row_inner_west [expr { $core_x0 + $row_macro_width + $macro_halo + 4.0 }]
set row_inner_east [expr { $core_x1 - $row_macro_width - $macro_halo - 4.0 }]
set north_pins {}
foreach port {row_we row_addr row_meta_we row_meta_addr row_meta_int4 row_done row_count row_free row_scale row_meta_data row_data} {
  lappend north_pins {*}[port_names $port]
}
set_io_pin_constraint -region top:$row_inner_west-$row_inner_east -pin_names $north_pins -group -order

set south_west [expr { $meta_west_x + $meta_macro_width + $macro_halo + 4.0 }]
set south_east [expr { $meta_east_x - $macro_halo - 4.0 }]
set south_pins {}
foreach port {scan_in scan_en scan_mode rst_n clk res_valid res_last res_special res_data scan_out} {
  lappend south_pins {*}[port_names $port]
}
set_io_pin_constraint -region bottom:$south_west-$south_east -pin_names $south_pins -group -order

set placed_pins [llength [concat $north_pins $south_pins]]
if { $placed_pins != [llength [$block getBTerms]] } {
  flow_fail "pin plan names $placed_pins of [llength [$block getBTerms]] ports"
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
scan_replace_flops scan_en

# POWER GRID
# M1 rails, doubled on M2 as in the platform's own grid, M5 and M6 straps
# over the whole partition, macros included, and the M6 straps as the
# supply pins that the top's M7 straps cross. M5 carries little signal
# routing, so its straps are twice as dense as the M6 pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins are M4 bars across their full width. The row
# SRAMs' bars are crossed by the core grid's M5 straps.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# A metadata SRAM is only 6.08 um wide, so the core grid's straps would
# cross its bars once or twice and carry its whole current. It gets six
# pairs of wide M5 straps of its own, centred on it and clear of its pin
# edges, and the core grid's straps stop 0.3 um from it.
define_pdn_grid -name metadata_sram -macro -cells fakeram_32x46 -voltage_domains CORE \
  -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid metadata_sram -layer M5 -width 0.216 -spacing 0.072 -pitch 0.96 -offset 0.496 \
  -number_of_straps 6
# The platform's wide-strap rule for V4 (M5_M4widePWR0p864) matches these
# 0.216 um straps and encloses its two cuts in M4 of 0.216 x 0.096 um: the
# SRAM view draws no bars, so that M4 stands alone and breaks M4.W.3 (an M4
# height may not be an even multiple of 24 nm). Top trial-1's drc found 21
# such edges in u_part0. Without that rule pdngen draws VIA45 in rows of
# three, whose M4 still fills the 96 nm bar (21 markers in clean-4's top),
# so this alone does not remove the fault; the strips below do.
add_pdn_connect -grid metadata_sram -layers {M4 M5} -dont_use_vias M5_M4widePWR0p864
add_pdn_connect -grid metadata_sram -layers {M5 M6}

pdngen

# METADATA SRAM BAR STRIPS
# Each row of V4 arrays on a metadata SRAM's supply bar gets an M4 strip of
# its net from its first array to its last, 12 nm beyond the bar above and
# below: 120 nm high, an odd multiple of 24 nm, so that the arrays' M4 lies
# inside a shape that M4.W.3 allows. The SRAM obstructs M4 over its whole
# body, so no signal wire runs there.
proc metadata_bar_strips { } {
  set block [ord::get_db_block]
  set m4 [[[ord::get_db] getTech] findLayer M4]
  set boxes [dict create]
  foreach inst [instances_of fakeram_32x46] {
    set bbox [$inst getBBox]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if { ![$sbox isVia] || [$sbox getBlockVia] == "NULL" } {
            continue
          }
          lassign [$sbox getViaXY] vx vy
          if { $vx < [$bbox xMin] || $vx > [$bbox xMax] || $vy < [$bbox yMin] || $vy > [$bbox yMax] } {
            continue
          }
          foreach box [[$sbox getBlockVia] getBoxes] {
            if { [$box getTechLayer] != $m4 || [$box yMax] - [$box yMin] != [dbu 0.096] } {
              continue
            }
            set key [list [$inst getName] $net_name [expr { $vy + [$box yMin] }]]
            set x0 [expr { $vx + [$box xMin] }]
            set x1 [expr { $vx + [$box xMax] }]
            if { [dict exists $boxes $key] } {
              lassign [dict get $boxes $key] a b
              set x0 [expr { min($a, $x0) }]
              set x1 [expr { max($b, $x1) }]
            }
            dict set boxes $key [list $x0 $x1 $swire]
          }
        }
      }
    }
  }
  if { [dict size $boxes] == 0 } {
    flow_fail "metadata SRAM bar strips: no V4 array found on a metadata SRAM"
  }
  set margin [dbu 0.012]
  dict for {key item} $boxes {
    lassign $key - - y0
    lassign $item x0 x1 swire
    odb::dbSBox_create $swire $m4 $x0 [expr { $y0 - $margin }] $x1 [expr { $y0 + [dbu 0.096] + $margin }] STRIPE
  }
  puts "metadata SRAM bar strips: [dict size $boxes] rows of V4 arrays covered in M4 of 120 nm"
}
metadata_bar_strips
