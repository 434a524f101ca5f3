set block [ord::get_db_block]
set db [ord::get_db]
set partitions [instances_of piu_part]
set output_rams [instances_of fakeram_256x128]
if { [llength $partitions] != 4 || [llength $output_rams] != 2 } {
  flow_fail "expected four piu_part and two fakeram_256x128, found [llength $partitions] and [llength $output_rams]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set ram_master [[lindex $output_rams 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set macro_halo 1.08

# OUTLINE
# West to east: part0, channel, part1, centre column, part2, channel,
# part3. The strip is 5:1 and its height is fixed by the partition and the
# bands, so the core width follows from the outline. The centre column is
# sized by its content: the packer between the two output SRAMs, their
# halos and hold buffer bands, and the ingress north of them. The row of
# partitions and centre column is centred in the core, so a partition
# narrower than the outline allows leaves its width at the west and east
# ends, and the row bus and the result streams cross no more of the strip
# than the partitions need. Widths are whole 0.432 um steps.
set width_step 0.432
set band_density 50
set ram_band [expr { [signal_inputs $ram_master] * $hold_buffers_per_macro_input * [master_area $hold_buffer] \
  / $ram_height / (1.0 - $band_density / 100.0) }]
set centre_width [expr { ceil((2 * ($ram_width + 2 * $macro_halo + $ram_band) + $packer_width) / $width_step - 1e-6) \
  * $width_step }]
set core_height [expr { $south_band + $partition_height + $north_band }]
set die_height [expr { $core_height + 2 * $core_margin_y }]
set target_width [expr { $aspect_ratio * $die_height }]
set core_width [expr { round(($target_width - 2 * $core_margin_x) / $width_step) * $width_step }]
set row_width [expr { 4 * $partition_width + 2 * $partition_channel + $centre_width }]
if { $row_width > $core_width + 1e-6 } {
  flow_fail [format "partitions of %.3f um and a centre column of %.3f um need %.3f um, over the %.3f um core of the %.0f:1 strip" \
    $partition_width $centre_width $row_width $core_width $aspect_ratio]
}
set west_end [expr { floor(($core_width - $row_width) / 2.0 / $width_step + 1e-6) * $width_step }]
set east_end [expr { $core_width - $row_width - $west_end }]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr { $core_x0 + $core_width }]
set core_y1 [expr { $core_y0 + $core_height }]
set die_width [expr { $core_x1 + $core_margin_x }]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# All four R0, so one abstract serves every copy.
set partition_y [expr { $core_y0 + $south_band }]
set row_x0 [expr { $core_x0 + $west_end }]
set x $row_x0
set partition_x {}
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $partition_y]
  lappend partition_x $x
  set x [expr { $x + $partition_width + $partition_channel }]
  if { [$inst getName] == [[lindex $partitions 1] getName] } {
    set centre_x0 [expr { $x - $partition_channel }]
    set x [expr { $centre_x0 + $centre_width }]
  }
}
set row_x1 [expr { $row_x0 + $row_width }]

# OUTPUT SRAMS
# Pins facing each other across the packer, centred on the partition row.
set ram_y [on_m4_track [expr { $partition_y + ($partition_height - $ram_height) / 2.0 }]]
set centre_x1 [expr { $centre_x0 + $centre_width }]
place_macro -macro_name [[lindex $output_rams 0] getName] -orientation MY \
  -location [list [expr { $centre_x0 + $macro_halo }] $ram_y]
place_macro -macro_name [[lindex $output_rams 1] getName] -orientation R0 \
  -location [list [expr { $centre_x1 - $macro_halo - $ram_width }] $ram_y]

foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}

# HOLD BUFFER ROOM
set band_lines {}
foreach inst $output_rams {
  lappend band_lines [hold_band $inst $macro_halo $hold_buffers_per_macro_input $hold_buffer $band_density]
}
report_macros $reports_dir/floorplan_macros.rpt $band_lines

# SIDE BANDS
# The bands outside the centre column are held to a low density during
# global placement. They need room only for the band registers, the
# register port and repeaters, and logic spread along them (the ingress,
# the register block) would join the north and south bands across a
# partition, where only M7 is free and runs north-south.
set partition_y1 [expr { $partition_y + $partition_height }]
foreach {x0 x1} [list $core_x0 $centre_x0 $centre_x1 $core_x1] {
  create_blockage -region [list $x0 $core_y0 $x1 $partition_y] -max_density $side_band_density
  create_blockage -region [list $x0 $partition_y1 $x1 $core_y1] -max_density $side_band_density
}

# ENDS
# Between the bands, the ends beside a narrow partition are kept empty
# during global placement. Left open on a 122.256 um test partition, the
# west end drew 1,388 cells, the core side of the register crossing among
# them (core_valid_reg and the SCALE copy), and the ingress paths from
# SCALE lost 130 ps at SS. The bands run on over the ends, so the register
# port enters the south band at the west edge as on a full-width row.
foreach {x0 x1} [list $core_x0 $row_x0 $row_x1 $core_x1] {
  if { $x1 - $x0 > 0.001 } {
    create_blockage -region [list $x0 $partition_y $x1 $partition_y1] -max_density $end_density
  }
}

report_to_file $reports_dir/floorplan_sizing.rpt {
  puts "Strip outline"
  puts [format "  partition die        %9.3f x %.3f um" $partition_width $partition_height]
  puts [format "  height               %9.3f um = %.3f south band + %.3f partition + %.3f north band + 2 x %.3f margin" \
    $die_height $south_band $partition_height $north_band $core_margin_y]
  puts [format "  width for %.0f:1        %9.3f um = %.1f x %.3f um" $aspect_ratio $target_width $aspect_ratio $die_height]
  puts [format "  core                 %9.3f x %.3f um, width %.3f - 2 x %.3f margin in %.3f um steps" \
    $core_width $core_height $target_width $core_margin_x $width_step]
  puts [format "  centre column        %9.3f um = %.3f SRAMs, %.3f halos, %.3f hold bands, %.3f packer, in %.3f um steps" \
    $centre_width [expr { 2 * $ram_width }] [expr { 4 * $macro_halo }] [expr { 2 * $ram_band }] $packer_width $width_step]
  puts [format "  partitions and centre %8.3f um = 4 x %.3f + 2 x %.3f channels + %.3f" \
    $row_width $partition_width $partition_channel $centre_width]
  puts [format "  ends                 %9.3f um west, %.3f um east" $west_end $east_end]
  puts [format "  partition x          %s um, centre column %.3f-%.3f um" \
    [join [lmap value $partition_x { format %.3f $value }] ", "] $centre_x0 $centre_x1]
  puts [format "  die                  %9.3f x %.3f um, %.3f:1" $die_width $die_height \
    [expr { $die_width / $die_height }]]
}

# PINS
# Ingress and clock at the north centre, above the ingress and row sum.
# Egress and the top's own scan chains at the south centre, under the
# packer. Each partition's scan pins straight below its own. The register
# port on the west edge in the south band, which carries it to the centre.
set centre [expr { ($centre_x0 + $centre_x1) / 2.0 }]
set north_pins {}
foreach port {in_valid in_ready in_side in_data clk rst_n} {
  lappend north_pins {*}[port_names $port]
}
set_io_pin_constraint -region top:[expr { $centre - 40 }]-[expr { $centre + 40 }] -pin_names $north_pins -group -order

set south_pins {}
foreach port {out_valid out_ready out_last out_data scan_en scan_mode} {
  lappend south_pins {*}[port_names $port]
}
foreach chain {32 33 34 35} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:[expr { $centre - 40 }]-[expr { $centre + 40 }] -pin_names $south_pins -group -order

set scan_pin_count 0
foreach inst $partitions {
  set scan_x0 1e9
  set scan_x1 -1e9
  foreach mterm [$partition_master getMTerms] {
    if { [string match scan_* [$mterm getName]] } {
      set box [$mterm getBBox]
      set scan_x0 [expr { min($scan_x0, [microns [$box xMin]]) }]
      set scan_x1 [expr { max($scan_x1, [microns [$box xMax]]) }]
    }
  }
  set origin [microns [lindex [$inst getLocation] 0]]
  set chains {}
  foreach iterm [$inst getITerms] {
    if { [regexp {^scan_(in|out)\[[0-9]+\]$} [[$iterm getMTerm] getName]] } {
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend chains [$bterm getName]
      }
    }
  }
  set chains [lsort -dictionary $chains]
  incr scan_pin_count [llength $chains]
  set_io_pin_constraint -region bottom:[expr { $origin + $scan_x0 - 4 }]-[expr { $origin + $scan_x1 + 4 }] \
    -pin_names $chains -group -order
}

set west_pins {}
foreach port {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata} {
  lappend west_pins {*}[port_names $port]
}
set_io_pin_constraint -region left:[expr { $core_y0 + 0.5 }]-[expr { $partition_y - 0.5 }] -pin_names $west_pins

set placed_pins [expr { [llength [concat $north_pins $south_pins $west_pins]] + $scan_pin_count }]
if { $placed_pins != [llength [$block getBTerms]] } {
  flow_fail "pin plan names $placed_pins of [llength [$block getBTerms]] ports"
}
place_pins -hor_layers $west_pin_layers -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# TAPS
# Rows under 14 um, in the channels and beside the SRAMs, would get no tap,
# so they are not made at all.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# SCAN FLOPS
scan_replace_flops scan_en

# POWER GRID
# The top's own rows get the partition's rails and M5/M6 straps. An M7
# layer of straps crosses the partitions' M6 supply pins, and an M8/M9 mesh
# over the whole strip carries the current from the chip's bumps. The M9
# straps are the strip's supply pins. M8 and M9 pairs keep the 1 um that
# the technology asks between wires over 1 um wide.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.295
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 needs 45 nm between cuts where pdngen's arrays leave 34 nm, and a
# 78 nm pitch gives 46. V8 arrays at pdngen's own pitch fail the GDS wire
# check, which a 114 nm pitch passes.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The grid analysis draws a partition's current at the middle of each M6
# pin. Each partition therefore gets M7 straps of its own, laid from its
# middle: the VSS strap of the pair nearest the middle is centred 0.96 um
# east of it, as on the 156.384 um partition of release 1.0, so that every
# copy and every partition width sees the same pattern there. The M8 pairs
# lie beside the M6 pin pairs, 5.4 um apart like them. The halo is 0.81 um
# at the north and south edges, so that the core grid's straps still cross
# the rails of the first band rows, 1.08 um from a partition.
set strap_pitch 10.8
set strap_offset [expr { fmod($partition_width / 2.0 + 0.96, $strap_pitch) }]
define_pdn_grid -name partitions -macro -cells piu_part -voltage_domains CORE \
  -halo [list $macro_halo 0.81 $macro_halo 0.81]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
