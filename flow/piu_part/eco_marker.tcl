source flow/lib/setup.tcl
source flow/$design/setup.tcl
source flow/$design/clock.tcl
source flow/lib/wires.tcl

set corners {ss tt ff}
set start_dir $::env(ECO_START)
set byte_register_name {u_requant/out_byte[7]_reg}
set defined_register_name {u_requant/out_special_reg}
set nor_family NOR2
set inverter_family INV
set bottom_layer M2
set top_layer M4

# Every layer from V4 up must stay as it is. Clock nets are not rerouted,
# so an arrival may move only by the coupling of the new wires, and a shift
# over 1 ps would eat into the 2.8 ps that port register skew has to spare.
# The bad-input test of the stage's own checks sets both tighter.
set first_held_layer [expr { [info exists ::env(MARKER_HELD_FROM)] ? $::env(MARKER_HELD_FROM) : "V4" }]
set arrival_tolerance [expr { [info exists ::env(MARKER_ARRIVAL_TOLERANCE)] ? $::env(MARKER_ARRIVAL_TOLERANCE) : 1.0 }]

read_physical_views $macro_lefs
read_timing_views $corners $macro_views
load_database $start_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitic_model
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc read_corner_parasitics { prefix } {
  global corners sdc_file
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  read_constraints $sdc_file
}

proc find_instance { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string map {\\ {}} [$inst getName]] eq $name } {
      return $inst
    }
  }
  flow_fail "no instance $name in the start database"
}

# SNAPSHOTS
proc instance_table { } {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $table
}

proc pin_table { } {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      dict set table "[$inst getName]/[[$iterm getMTerm] getName]" [expr { $net == "NULL" ? "" : [$net getName] }]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    dict set table [$bterm getName] [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  return $table
}

# Clock arrival at every register and clock gate clock pin at each corner,
# midway between early and late
proc clock_arrivals { } {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    dict set arrivals $name [corner_arrivals $name]
  }
  return $arrivals
}

# Worst distance of a port register's clock from the mean over the flops
proc port_skews { registers } {
  global corners
  set skews [dict create]
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    set worst 0.0
    foreach name $registers {
      set arrival [dict get [corner_arrivals $name/CLK] $corner]
      set worst [expr { max($worst, abs($arrival - $mean)) }]
    }
    dict set skews $corner $worst
  }
  return $skews
}

# Worst setup at SS and hold at FF into a pin
proc pin_slacks { pin_name } {
  set slacks {}
  foreach {delay corner} {max ss min ff} {
    set paths [find_timing_paths -path_delay $delay -to [get_pins $pin_name] -scenes $corner -group_path_count 1]
    if { [llength $paths] == 0 } {
      flow_fail "no $delay path to $pin_name at $corner"
    }
    lappend slacks [sta::time_sta_ui [[lindex $paths 0] slack]]
  }
  return $slacks
}

# BEFORE
read_corner_parasitics $start_dir/6_final
set byte_register [find_instance $byte_register_name]
set defined_register [find_instance $defined_register_name]
set byte_pin_name "[$byte_register getName]/D"
set defined_pin_name "[$defined_register getName]/D"
set timing_before [list [pin_slacks $byte_pin_name] [pin_slacks $defined_pin_name]]
set port_register_names [port_registers {scan_en scan_mode}]
set arrivals_before [clock_arrivals]
set skews_before [port_skews $port_register_names]
set instances_before [instance_table]
set pins_before [pin_table]
set shapes_before [layer_shapes $block]

# NETS OF THE PATCH
# Both registers store the true value at D and give it inverted at QN, so
# the new D is the OR of the two D nets: a NOR2 and an inverter.
set byte_pin [$byte_register findITerm D]
set value_net [$byte_pin getNet]
set defined_net [[$defined_register findITerm D] getNet]
if { $value_net == "NULL" || $defined_net == "NULL" || $value_net == $defined_net } {
  flow_fail "the D nets of $byte_register_name and $defined_register_name are not two separate nets"
}

# SPARE CELLS
# A spare is free while every input sits on its cluster's tie net and its
# output drives nothing. The cluster with a free NOR2 and inverter nearest
# the byte register is taken.
proc free_spares { } {
  global block
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential] ||
         [string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    set tie ""
    set free 1
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { [$iterm isInputSignal] } {
        if { $net == "NULL" || ![string match spare_tie_net_* [$net getName]] || ($tie ne "" && $tie ne [$net getName]) } {
          set free 0
        } else {
          set tie [$net getName]
        }
      } elseif { $net != "NULL" } {
        set free 0
      }
    }
    if { $free && $tie ne "" } {
      dict lappend clusters $tie $inst
    }
  }
  return $clusters
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc distance_between { a b } {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr { hypot($ax - $bx, $ay - $by) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc master_family { inst } {
  regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> family
  return $family
}

# REGION PICTURE
# Cells and the changed nets' shapes in a window around the patch, as text
# lines in database units, for the run record's picture:
#   window x1 y1 x2 y2
#   cell NAME x1 y1 x2 y2 MARKED
#   shape STAGE NET LAYER x1 y1 x2 y2
proc write_region { path cells net_names stage } {
  global region_window
  set block [ord::get_db_block]
  set file [open $path [expr { $stage eq "before" ? "w" : "a" }]]
  if { $stage eq "before" } {
    set margin [expr { round(3.0 * [$block getDbUnitsPerMicron]) }]
    set boxes [lmap inst $cells { $inst getBBox }]
    set region_window [list [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin }] \
      [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin }] \
      [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin }] \
      [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin }]]
    puts $file [concat window $region_window]
    lassign $region_window x1 y1 x2 y2
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2 ||
           [[$inst getMaster] getType] eq "CORE_SPACER" } {
        continue
      }
      puts $file [list cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr { $inst in $cells }]]
    }
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      foreach shape [net_shapes $net] {
        puts $file [concat [list shape $stage $name] $shape]
      }
    }
  }
  close $file
}

# REGION DRC
# The scratch session's router sees every held net as special wiring, and
# it does not hold a new wire to all of its rules against such shapes (a
# corner spacing on M2 passed it and failed sign-off's routing check). The
# stage therefore runs the detailed router's own check over a window round
# the patch, on the start database and after each routing round, with
# every net a plain net, each time in a session of its own on a saved
# database (flow/piu_part/eco_marker_drc.tcl). A marker found after and not
# before is new.
proc region_markers { odb_file window path } {
  set ::env(MARKER_DRC_ODB) $odb_file
  set ::env(MARKER_DRC_WINDOW) $window
  set ::env(MARKER_DRC_REPORT) $path
  file delete -force $path
  if { [catch { exec openroad -no_init -exit -threads $::env(NUM_THREADS) flow/piu_part/eco_marker_drc.tcl \
                  >@ stdout 2>@ stderr } message] } {
    flow_fail "region DRC of $odb_file: $message"
  }
  require_files $path
  set markers {}
  set marker {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^violation type: (.+)$} $line -> type] } {
      set marker [list $type]
    } elseif { [regexp {^\s*srcs: (.*)$} $line -> sources] } {
      lappend marker [lsort $sources]
    } elseif { [regexp {^\s*bbox = (\(.*\)) on Layer (\S+)$} $line -> box layer] } {
      if { [llength $marker] != 2 } {
        close $file
        flow_fail "$path: a bbox line without its type and sources: $line"
      }
      lappend marker $box $layer
      lappend markers $marker
      set marker {}
    } elseif { [string trim $line] ne "" } {
      close $file
      flow_fail "$path: unparsed line: $line"
    }
  }
  close $file
  if { $marker ne "" } {
    flow_fail "$path: a marker without its bbox"
  }
  return [lsort -unique $markers]
}

proc new_markers { before after } {
  return [lmap marker $after { expr { $marker in $before ? [continue] : $marker } }]
}

set choice {}
dict for {tie members} [free_spares] {
  set nearest [dict create]
  foreach inst $members {
    set family [master_family $inst]
    if { $family ni [list $nor_family $inverter_family] } {
      continue
    }
    set distance [distance_between $inst $byte_register]
    if { ![dict exists $nearest $family] || $distance < [lindex [dict get $nearest $family] 1] } {
      dict set nearest $family [list $inst $distance]
    }
  }
  if { ![dict exists $nearest $nor_family] || ![dict exists $nearest $inverter_family] } {
    continue
  }
  lassign [dict get $nearest $nor_family] nor nor_distance
  lassign [dict get $nearest $inverter_family] inverter inverter_distance
  if { $choice eq "" || $nor_distance < [lindex $choice 3] } {
    set choice [list $tie $nor $inverter $nor_distance $inverter_distance]
  }
}
if { $choice eq "" } {
  flow_fail "no spare cluster has a free $nor_family and $inverter_family"
}
lassign $choice tie_name nor inverter nor_distance inverter_distance
set tie_net [$block findNet $tie_name]
set region_file $reports_dir/eco_marker_region.txt
set region_cells [list $byte_register $defined_register $nor $inverter]
set region_nets [list [$value_net getName] [$defined_net getName] $tie_name u_requant/marker_nor u_requant/marker_byte]
write_region $region_file $region_cells $region_nets before

# The DRC window: every pin of the nets to be routed and both spare cells,
# 10 um wider on each side. Routed wires must stay 2 um inside it.
set window_boxes [lmap inst $region_cells { $inst getBBox }]
foreach net [list $value_net $defined_net $tie_net] {
  foreach iterm [$net getITerms] {
    lappend window_boxes [[$iterm getInst] getBBox]
  }
}
set drc_margin [expr { round(10.0 * [$block getDbUnitsPerMicron]) }]
set drc_window [list \
  [expr { [tcl::mathfunc::min {*}[lmap box $window_boxes { $box xMin }]] - $drc_margin }] \
  [expr { [tcl::mathfunc::min {*}[lmap box $window_boxes { $box yMin }]] - $drc_margin }] \
  [expr { [tcl::mathfunc::max {*}[lmap box $window_boxes { $box xMax }]] + $drc_margin }] \
  [expr { [tcl::mathfunc::max {*}[lmap box $window_boxes { $box yMax }]] + $drc_margin }]]
set region_drc_before [region_markers $start_dir/6_final.odb $drc_window $reports_dir/eco_marker_drc_before.rpt]

# PATCH
foreach inst [list $nor $inverter] {
  $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0
set nor_net [odb::dbNet_create $block u_requant/marker_nor]
set marker_net [odb::dbNet_create $block u_requant/marker_byte]
set connections [list \
  [$nor findITerm A] $value_net \
  [$nor findITerm B] $defined_net \
  [$nor findITerm Y] $nor_net \
  [$inverter findITerm A] $nor_net \
  [$inverter findITerm Y] $marker_net \
  $byte_pin $marker_net]
foreach {iterm net} $connections {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}
$tie_net setDoNotTouch 1

set expected_pins {}
foreach {iterm net} $connections {
  lappend expected_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set changed_pins {}
set pins_after [pin_table]
dict for {pin net} $pins_after {
  if { ![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net } {
    lappend changed_pins $pin
  }
}
if { [lsort $changed_pins] ne [lsort $expected_pins] } {
  flow_fail "the patch changed pins [lsort $changed_pins], not exactly [lsort $expected_pins]"
}

# SCRATCH ROUTING
# The nets that gained or lost a pin lose their wires, and the scratch
# session routes them on M2 to M4 around every other net held as special
# wiring. Their wire codes are then replayed here, and the region DRC
# judges the result with every net a plain net. A net that meets a new
# wire in a new marker joins the routed nets for the next round, if it is
# a plain signal net with no wire from the first held layer up. A new
# marker with no such neighbour becomes a keep-out for the next round: an
# obstruction over the marker's box, 45 nm wider on each side, on its
# layer, in the scratch session only. The stage makes at most four rounds.
proc replay_wire { net codes } {
  global block tech
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach code $codes {
    set arguments [lrange $code 1 end]
    switch -- [lindex $code 0] {
      PATH {
        lassign $arguments layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      JUNCTION {
        lassign $arguments junction layer type
        $encoder newPath $junction $type
      }
      POINT - POINT_EXT {
        $encoder addPoint {*}$arguments
      }
      TECH_VIA {
        $encoder addTechVia [$tech findVia [lindex $arguments 0]]
      }
      RECT {
        $encoder addRect {*}$arguments
      }
      ITERM {
        lassign $arguments inst_name pin
        $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
      }
      default {
        flow_fail "net [$net getName]: unknown wire code $code"
      }
    }
  }
  $encoder end
}

proc held_layer_shapes { net } {
  global layer_names held_from
  set count 0
  foreach shape [net_shapes $net] {
    if { [lsearch $layer_names [lindex $shape 0]] >= $held_from } {
      incr count
    }
  }
  return $count
}

set layer_names [lmap layer [$tech getLayers] { $layer getName }]
set held_from [lsearch $layer_names $first_held_layer]
set open_def $build_dir/marker_open.def
set wire_file $build_dir/marker_wires.tcl
set drc_report $reports_dir/eco_marker_drc.rpt
set routed_nets [list $value_net $defined_net $tie_net $nor_net $marker_net]
set neighbour_names {}
set drc_rounds {}
set keepouts {}
for { set round 1 } { 1 } { incr round } {
  set routed_names {}
  foreach net $routed_nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend routed_names [$net getName]
  }
  file delete -force $open_def $wire_file $drc_report
  write_def $open_def

  set ::env(MARKER_OPEN_DEF) $open_def
  set ::env(MARKER_WIRES) $wire_file
  set ::env(MARKER_DRC) $drc_report
  set ::env(MARKER_NETS) $routed_names
  set ::env(MARKER_BOTTOM_LAYER) $bottom_layer
  set ::env(MARKER_TOP_LAYER) $top_layer
  set ::env(MARKER_KEEPOUTS) $keepouts
  if { [catch { exec openroad -no_init -exit -threads $::env(NUM_THREADS) flow/piu_part/eco_marker_route.tcl \
                  >@ stdout 2>@ stderr } message] } {
    flow_fail "scratch routing of the metal ECO: $message"
  }
  require_files $wire_file $drc_report

  set file [open $wire_file]
  set replayed 0
  while { [gets $file line] >= 0 } {
    lassign $line name codes shapes
    set net [$block findNet $name]
    if { $net == "NULL" || $name ni $routed_names } {
      flow_fail "the scratch session routed $name, which the patch did not change"
    }
    replay_wire $net $codes
    if { [lsort [wire_shapes [$net getWire]]] ne $shapes } {
      flow_fail "net $name: the replayed wires differ from the scratch session's"
    }
    incr replayed
  }
  close $file
  if { $replayed != [llength $routed_names] } {
    flow_fail "$replayed of [llength $routed_names] changed nets came back from the scratch session"
  }

  # Routed wires stay 2 um inside the DRC window.
  set inner [expr { round(2.0 * [$block getDbUnitsPerMicron]) }]
  lassign $drc_window wx1 wy1 wx2 wy2
  foreach net $routed_nets {
    foreach shape [wire_shapes [$net getWire]] {
      lassign [lrange $shape end-3 end] sx1 sy1 sx2 sy2
      if { min($sx1, $sx2) < $wx1 + $inner || max($sx1, $sx2) > $wx2 - $inner ||
           min($sy1, $sy2) < $wy1 + $inner || max($sy1, $sy2) > $wy2 - $inner } {
        flow_fail "net [$net getName] was routed outside the DRC window $drc_window: $shape"
      }
    }
  }

  set round_odb $build_dir/marker_round.odb
  write_db $round_odb
  set region_drc_after [region_markers $round_odb $drc_window $reports_dir/eco_marker_drc_after.rpt]
  file delete -force $round_odb
  set region_new [new_markers $region_drc_before $region_drc_after]
  lappend drc_rounds [list $round [llength $routed_names] [llength $region_new] [llength $keepouts]]
  puts "metal ECO round $round: [llength $routed_names] nets routed, [llength $keepouts] keep-outs, [llength $region_new] new region DRC markers"
  if { [llength $region_new] == 0 || $round == 4 } {
    break
  }
  set joining {}
  set added_keepouts 0
  set dbu [$block getDbUnitsPerMicron]
  set widen [expr { round(0.045 * $dbu) }]
  foreach marker $region_new {
    set candidates {}
    foreach source [lindex $marker 1] {
      if { ![regexp {^net:(.+)$} $source -> name] || $name in $routed_names } {
        continue
      }
      set net [$block findNet $name]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" ||
           [$net getNonDefaultRule] != "NULL" || [held_layer_shapes $net] > 0 } {
        continue
      }
      lappend candidates $name
    }
    if { [llength $candidates] > 0 } {
      foreach name $candidates {
        if { $name ni $joining } {
          lappend joining $name
        }
      }
    } elseif { [regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)$} [lindex $marker 2] -> mx1 my1 mx2 my2] } {
      lappend keepouts [list [lindex $marker 3] [expr { round($mx1 * $dbu) - $widen }] [expr { round($my1 * $dbu) - $widen }] \
                          [expr { round($mx2 * $dbu) + $widen }] [expr { round($my2 * $dbu) + $widen }]]
      incr added_keepouts
    } else {
      flow_fail "region DRC marker without a readable box: $marker"
    }
  }
  if { [llength $joining] == 0 && $added_keepouts == 0 } {
    break
  }
  foreach name $joining {
    lappend routed_nets [$block findNet $name]
    lappend neighbour_names $name
  }
}

write_region $region_file $region_cells $region_nets after

set drc [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc

# COMPARISON WITH THE START
# Cells, their masters and places, fill and taps included, and every shape
# by layer. A layer with any change is a changed mask.
set instances_after [instance_table]
set cell_changes 0
dict for {name row} $instances_before {
  if { ![dict exists $instances_after $name] || [dict get $instances_after $name] ne $row } {
    incr cell_changes
  }
}
incr cell_changes [expr { [dict size $instances_after] - [dict size $instances_before] }]

set shapes_after [layer_shapes $block]
set layer_names {}
foreach layer [$tech getLayers] {
  lappend layer_names [$layer getName]
}
set held_from [lsearch $layer_names $first_held_layer]
set changed_masks {}
set held_changes 0
set mask_lines {}
foreach layer $layer_names {
  set before [expr { [dict exists $shapes_before $layer] ? [dict get $shapes_before $layer] : {} }]
  set after [expr { [dict exists $shapes_after $layer] ? [dict get $shapes_after $layer] : {} }]
  if { $before eq $after } {
    continue
  }
  set counts [dict create]
  foreach shape $before {
    dict incr counts $shape -1
  }
  foreach shape $after {
    dict incr counts $shape 1
  }
  set added 0
  set removed 0
  dict for {shape count} $counts {
    if { $count > 0 } {
      incr added $count
    } elseif { $count < 0 } {
      incr removed [expr { -$count }]
    }
  }
  lappend changed_masks $layer
  lappend mask_lines [format "  %-4s %6d shapes before, %6d after: %d added, %d removed" $layer [llength $before] \
    [llength $after] $added $removed]
  if { [lsearch $layer_names $layer] >= $held_from } {
    incr held_changes
  }
}

# OUTPUT
# The database, DEF and netlist are written before extraction, which drops
# the router's patches.
write_stage 6_final_unchecked
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build_dir/6_final_$corner.spef
}
read_corner_parasitics $build_dir/6_final
set timing_after [list [pin_slacks $byte_pin_name] [pin_slacks $defined_pin_name]]
set arrivals_after [clock_arrivals]
set skews_after [port_skews $port_register_names]

set arrival_shift [dict create]
foreach corner $corners {
  dict set arrival_shift $corner 0.0
}
dict for {pin times} $arrivals_before {
  if { ![dict exists $arrivals_after $pin] } {
    flow_fail "clock pin $pin has no arrival after the ECO"
  }
  foreach corner $corners {
    set shift [expr { abs([dict get $arrivals_after $pin $corner] - [dict get $times $corner]) }]
    dict set arrival_shift $corner [expr { max([dict get $arrival_shift $corner], $shift) }]
  }
}
set worst_shift [tcl::mathfunc::max {*}[dict values $arrival_shift]]

set slack_misses 0
foreach slacks $timing_after {
  foreach slack $slacks {
    if { $slack < 0 } {
      incr slack_misses
    }
  }
}
set skew_misses 0
dict for {corner skew} $skews_after {
  if { $skew > $port_window } {
    incr skew_misses
  }
}

source flow/lib/timing.tcl
report_timing_corners $reports_dir/final_timing.rpt "Routed design after the metal ECO, extracted parasitics" $corners

# REPORT
proc cell_line { inst distance } {
  lassign [$inst getLocation] x y
  return [format "  %-14s %-22s at (%.3f, %.3f) um, %.2f um from the byte register" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $distance]
}

report_to_file $reports_dir/eco_marker.rpt {
  puts "Metal ECO on $start_dir/6_final.odb"
  puts ""
  puts "Spare cells taken (cluster of $tie_name)"
  puts [cell_line $nor $nor_distance]
  puts [cell_line $inverter $inverter_distance]
  puts ""
  puts "Pins changed"
  foreach pin [lsort $changed_pins] {
    set old [dict get $pins_before $pin]
    puts [format "  %-34s %s -> %s" $pin [expr { $old eq "" ? "(open)" : $old }] [dict get $pins_after $pin]]
  }
  puts ""
  puts [format "cells added, removed, resized or moved: %d of %d" $cell_changes [dict size $instances_before]]
  puts [format "nets routed on %s to %s: %d (%s); routing markers %d" $bottom_layer $top_layer \
    [llength $routed_names] [join $routed_names {, }] $markers]
  puts [format "neighbours rerouted for region DRC: %d (%s)" [llength $neighbour_names] \
    [expr { [llength $neighbour_names] ? [join $neighbour_names {, }] : "none" }]]
  puts [format "region DRC in window %s (dbu): %d markers before the ECO, %d after, %d new" \
    $drc_window [llength $region_drc_before] [llength $region_drc_after] [llength $region_new]]
  foreach entry $drc_rounds {
    lassign $entry round count found keepout_count
    puts [format "  round %d: %d nets routed, %d keep-outs, %d new markers" $round $count $keepout_count $found]
  }
  foreach keepout $keepouts {
    puts "  keep-out (scratch session only): $keepout"
  }
  foreach marker $region_new {
    puts "  new: $marker"
  }
  puts ""
  puts "Changed masks"
  foreach line $mask_lines {
    puts $line
  }
  puts [format "layers from %s up changed: %d" $first_held_layer $held_changes]
  puts ""
  puts "Worst func slack (ps), extracted parasitics: before -> after"
  foreach label [list $byte_pin_name $defined_pin_name] before $timing_before after $timing_after {
    puts [format "  %-34s setup SS %+.1f -> %+.1f, hold FF %+.1f -> %+.1f" $label \
      [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  }
  puts ""
  puts [format "clock arrivals at %d clock pins, largest shift (ps): %s" [dict size $arrivals_before] \
    [join [dict map {corner shift} $arrival_shift { format %.3f $shift }] { }]]
  puts [format "port register skew at %d registers (ps), before -> after:" [llength $port_register_names]]
  foreach corner $corners {
    puts [format "  %-3s %.1f -> %.1f" $corner [dict get $skews_before $corner] [dict get $skews_after $corner]]
  }
}

if { $markers > 0 || [llength $region_new] > 0 || $cell_changes > 0 || $held_changes > 0 || $slack_misses > 0 || $skew_misses > 0 ||
     $worst_shift > $arrival_tolerance } {
  file rename -force $build_dir/6_final_unchecked.odb $build_dir/6_final_failed.odb
  flow_fail "metal ECO: $markers routing markers, [llength $region_new] new region DRC markers, $cell_changes changed cells, $held_changes changed layers from $first_held_layer up, $slack_misses negative slacks, $skew_misses port skews over $port_window ps, clock arrival shift [format %.3f $worst_shift] ps (see $reports_dir/eco_marker.rpt)"
}
file rename -force $build_dir/6_final_unchecked.odb $build_dir/6_final.odb
