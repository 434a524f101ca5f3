set design $::env(DESIGN)
set stage $::env(CHECK_STAGE)
set build_dir $::env(BUILD_DIR)
set misses 0

proc result { name ok figure } {
  global misses
  if { $ok } {
    puts [format "CHECK %-28s PASS  %s" $name $figure]
  } else {
    puts [format "CHECK %-28s FAIL  %s" $name $figure]
    incr misses
  }
}

proc stop { message } {
  puts "CHECK FAIL  $message"
  exit 1
}

# INPUTS
set odb $build_dir/$stage.odb
set limits signoff/$design.limits.toml
set chain_report $build_dir/reports/scan_chains.rpt
foreach path [list $odb $limits flow/$design/setup.tcl flow/lib/scan.tcl] {
  if { ![file exists $path] } {
    stop "missing input $path"
  }
}
if { ![regexp {^(2_floorplan|3_1_place_gp|3_place|4_cts|5_1_grt|5_2_route|6_final)$} $stage] } {
  stop "no check is defined for stage $stage"
}
set stitched [expr { $stage != "2_floorplan" }]
if { $stitched && ![file exists $chain_report] } {
  stop "missing input $chain_report"
}

# Level settings, read as the flow reads them
set FLOW_HOME $::env(FLOW_HOME)
set platform_dir $FLOW_HOME/platforms/asap7
proc platform_macro_view { master } {
  return {}
}
source flow/$design/setup.tcl
source flow/lib/scan.tcl
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}
proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}
proc area { box } {
  return [expr { [microns [expr { [$box xMax] - [$box xMin] }]] * [microns [expr { [$box yMax] - [$box yMin] }]] }]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
proc macros_of { pattern } {
  global macros
  set found {}
  foreach inst $macros {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. For the
# partition the figure is also carried forward to the routed design with
# the growth that the floorplan sized the core for: repair and tree before
# placement repair, the tree alone after it, and the hold buffers.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area $box] }]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" && [$mterm getName] != "clk" } {
        incr macro_inputs
      }
    }
  } elseif { [string match TAPCELL* [$master getName]] } {
    set tap_area [expr { $tap_area + [area $box] }]
  } elseif { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  } else {
    set cell_area [expr { $cell_area + [area $box] }]
  }
}
set core_area [area $core]
set utilization [expr { ($cell_area + $tap_area + $macro_area) / $core_area }]
lassign $utilization_band low high
if { $design == "piu_part" && $stage == "6_final" } {
  lassign $final_utilization_band low high
}
if { $design == "piu_part" } {
  set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set hold_area [expr { $macro_inputs * $hold_buffers_per_macro_input \
    * [microns [$hold_master getWidth]] * [microns [$hold_master getHeight]] }]
  if { $stage == "3_place" } {
    set growth [expr { 1.0 + $tree_growth }]
  } elseif { [regexp {^[456]_} $stage] } {
    set growth 1.0
    set hold_area 0.0
  } else {
    set growth [expr { 1.0 + $repair_growth + $tree_growth }]
  }
  set final [expr { ($cell_area * $growth + $hold_area + $tap_area + $macro_area) / $core_area }]
  result utilization [expr { $final >= $low && $final <= $high }] \
    [format "%.1f%% now, %.1f%% expected when routed, band %.1f-%.1f%%" \
      [expr { 100 * $utilization }] [expr { 100 * $final }] [expr { 100 * $low }] [expr { 100 * $high }]]
} else {
  set free_area [expr { $core_area - $macro_area }]
  set own [expr { ($cell_area + $tap_area) / $free_area }]
  result utilization [expr { $own >= $low && $own <= $high }] \
    [format "%.1f%% of the area outside the macros, band %.0f-%.0f%% (%.1f%% with the macros)" \
      [expr { 100 * $own }] [expr { 100 * $low }] [expr { 100 * $high }] [expr { 100 * $utilization }]]
}

# HOLD CELLS
# The routed partition's hold cells are those that hold repair inserted
# (holdN) and those of the route-eco stage (eco_hold_N), inside the kept
# requantizer module too (u_requant/holdN).
if { $design == "piu_part" && $stage == "6_final" } {
  set hold_cells 0
  foreach inst [$block getInsts] {
    if { [regexp {^([^/]+/)?(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]] } {
      incr hold_cells
    }
  }
  result "hold cells" [expr { $hold_cells <= $final_hold_cells }] \
    [format "%d in the routed partition, at most %d" $hold_cells $final_hold_cells]
}

# MACRO ORIENTATION AND POSITION
# SRAM pins lie on the master's west edge: MY turns them east, R0 keeps
# them west. Each pair must face each other, and every partition is R0.
proc pin_edge { inst } {
  set box [$inst getBBox]
  if { [$inst getOrient] == "MY" } {
    return [list east [$box xMax]]
  }
  if { [$inst getOrient] == "R0" } {
    return [list west [$box xMin]]
  }
  return [list [$inst getOrient] 0]
}
proc check_facing_pair { name pair } {
  lassign $pair west east
  lassign [pin_edge $west] west_side west_x
  lassign [pin_edge $east] east_side east_x
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set ok [expr { [$west getOrient] == "MY" && [$east getOrient] == "R0" && $west_side == "east" &&
                 $east_side == "west" && [$west_box xMax] < [$east_box xMin] }]
  result "orientation $name" $ok [format "%s %s (pins %s), %s %s (pins %s)" \
    [$west getName] [$west getOrient] $west_side [$east getName] [$east getOrient] $east_side]
}

if { $design == "piu_part" } {
  set row_rams [macros_of fakeram7_64x256]
  set meta_rams [macros_of fakeram_32x46]
  if { [llength $row_rams] != 2 || [llength $meta_rams] != 2 } {
    stop "expected two row and two metadata SRAMs"
  }
  check_facing_pair "row SRAMs" $row_rams
  check_facing_pair "metadata SRAMs" $meta_rams
  set flush 1
  foreach inst $row_rams {
    set flush [expr { $flush && [[$inst getBBox] yMax] == [$core yMax] }]
  }
  set flush [expr { $flush && [[[lindex $row_rams 0] getBBox] xMin] == [$core xMin] &&
                    [[[lindex $row_rams 1] getBBox] xMax] == [$core xMax] }]
  result "row SRAMs flush north" $flush "north-west and north-east corners of the core"
  set south 1
  foreach inst $meta_rams {
    set south [expr { $south && [microns [expr { [[$inst getBBox] yMin] - [$core yMin] }]] < 0.048 }]
  }
  result "metadata SRAMs south" $south "on the south edge of the core"
} else {
  set partitions [macros_of piu_part]
  set output_rams [macros_of fakeram_256x128]
  if { [llength $partitions] != 4 || [llength $output_rams] != 2 } {
    stop "expected four partitions and two output SRAMs"
  }
  set all_r0 1
  foreach inst $partitions {
    set all_r0 [expr { $all_r0 && [$inst getOrient] == "R0" }]
  }
  result "orientation partitions" $all_r0 [join [lmap inst $partitions {format "%s %s" [$inst getName] [$inst getOrient]}] ", "]
  check_facing_pair "output SRAMs" $output_rams
  set gaps {}
  set ok 1
  foreach left [lrange $partitions 0 2] right [lrange $partitions 1 3] {
    set gap [microns [expr { [[$right getBBox] xMin] - [[$left getBBox] xMax] }]]
    lappend gaps [format %.3f $gap]
    if { [$left getName] != [[lindex $partitions 1] getName] } {
      set ok [expr { $ok && $gap > 0 && $gap <= 12.0 }]
    }
  }
  result "partition channels" $ok "gaps $gaps um, channels at most 12 um"

  set ratio [expr { double([$die dx]) / [$die dy] }]
  result "strip outline" [expr { abs($ratio / $aspect_ratio - 1.0) <= 0.01 }] \
    [format "die %.3f x %.3f um, %.3f:1, %.0f:1 within 1%%" \
      [microns [$die dx]] [microns [$die dy]] $ratio $aspect_ratio]
}

# HALOS AND KEEP-OUTS
# No row and no standard cell within the halo of a macro. Beside each SRAM
# pin edge, the floorplan's band at half density while it steers placement,
# and after that room left in it for the hold buffers.
set halo [dbu 1.08]
set halo_hits 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo + 1 }]
  set y0 [expr { [$box yMin] - $halo + 1 }]
  set x1 [expr { [$box xMax] + $halo - 1 }]
  set y1 [expr { [$box yMax] + $halo - 1 }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0 } {
      incr halo_hits
    }
  }
}
result halos [expr { $halo_hits == 0 }] "$halo_hits rows inside a 1.08 um halo of [llength $macros] macros"

set band_lines {}
set band_ok 1
set srams [concat [macros_of fakeram*]]
foreach inst $srams {
  set box [$inst getBBox]
  lassign [pin_edge $inst] side edge
  set found 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    set touches [expr { $side == "east" ? abs([$bbox xMin] - [$box xMax] - $halo) <= 1 :
                                         abs([$box xMin] - [$bbox xMax] - $halo) <= 1 }]
    if { $touches && [$bbox yMin] == [$box yMin] && [$bbox yMax] == [$box yMax] } {
      set found 1
      lappend band_lines [format "%s %.1f um at %.0f%%" [$inst getName] [microns [expr { [$bbox xMax] - [$bbox xMin] }]] [$blockage getMaxDensity]]
    }
  }
  if { !$stitched } {
    set band_ok [expr { $band_ok && $found }]
    continue
  }
  # After placement: cell density within 4 um of the pin edge, outside the halo
  if { $side == "east" } {
    set x0 [expr { [$box xMax] + $halo }]
    set x1 [expr { $x0 + [dbu 4.0] }]
  } else {
    set x1 [expr { [$box xMin] - $halo }]
    set x0 [expr { $x1 - [dbu 4.0] }]
  }
  set used 0.0
  foreach cell [$block getInsts] {
    if { [[$cell getMaster] isBlock] || ![$cell isPlaced] || [regexp {^(FILLER|DECAP)} [[$cell getMaster] getName]] } {
      continue
    }
    set cbox [$cell getBBox]
    set dx [expr { min([$cbox xMax], $x1) - max([$cbox xMin], $x0) }]
    set dy [expr { min([$cbox yMax], [$box yMax]) - max([$cbox yMin], [$box yMin]) }]
    if { $dx > 0 && $dy > 0 } {
      set used [expr { $used + [microns $dx] * [microns $dy] }]
    }
  }
  set density [expr { $used / ([microns [expr { $x1 - $x0 }]] * [microns [expr { [$box yMax] - [$box yMin] }]]) }]
  lappend band_lines [format "%s %.0f%% used beside its pins" [$inst getName] [expr { 100 * $density }]]
  set band_ok [expr { $band_ok && $density <= 0.65 }]
}
if { $stitched } {
  result "hold buffer room" $band_ok "[join $band_lines {; }] (at most 65%)"
} else {
  result "hold buffer bands" $band_ok "[join $band_lines {; }]"
}

# PIN SIDES
proc pin_side { bterm } {
  global die
  set box [$bterm getBBox]
  if { [$box yMax] == [$die yMax] } {
    return north
  }
  if { [$box yMin] == [$die yMin] } {
    return south
  }
  if { [$box xMin] == [$die xMin] } {
    return west
  }
  if { [$box xMax] == [$die xMax] } {
    return east
  }
  return inside
}
proc pin_group { name pattern side x0 x1 } {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} || ![regexp $pattern [$bterm getName]] } {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    if { [pin_side $bterm] != $side || ($side in {north south} && ($x < $x0 || $x > $x1)) } {
      lappend wrong [$bterm getName]
    }
  }
  set span [expr { $side in {north south} ? [format " between %.1f and %.1f um" $x0 $x1] : "" }]
  result "pins $name" [expr { $count > 0 && [llength $wrong] == 0 }] \
    [format "%d on the %s edge%s%s" $count $side $span \
      [expr { [llength $wrong] ? ", misplaced: [lrange $wrong 0 5]" : "" }]]
}

if { $design == "piu_part" } {
  set inner_west [microns [[[lindex $row_rams 0] getBBox] xMax]]
  set inner_east [microns [[[lindex $row_rams 1] getBBox] xMin]]
  pin_group "row write" {^row_} north $inner_west $inner_east
  set inner_west [microns [[[lindex $meta_rams 0] getBBox] xMax]]
  set inner_east [microns [[[lindex $meta_rams 1] getBBox] xMin]]
  pin_group "results" {^res_} south $inner_west $inner_east
  pin_group "clock and reset" {^(clk|rst_n)$} south $inner_west $inner_east
  pin_group "scan" {^scan_} south $inner_west $inner_east
} else {
  set centre_west [microns [[[lindex $partitions 1] getBBox] xMax]]
  set centre_east [microns [[[lindex $partitions 2] getBBox] xMin]]
  pin_group ingress {^in_} north $centre_west $centre_east
  pin_group "clock and reset" {^(clk|rst_n)$} north $centre_west $centre_east
  pin_group egress {^out_} south $centre_west $centre_east
  pin_group "register port" {^reg_} west 0 0
  pin_group "top scan" {^scan_(en|mode|in\[3[2-5]\]|out\[3[2-5]\])$} south $centre_west $centre_east
  foreach part {0 1 2 3} {
    set box [[lindex $partitions $part] getBBox]
    set first [expr { 8 * $part }]
    pin_group "scan of part$part" "^scan_(in|out)\\\[([join [lmap k {0 1 2 3 4 5 6 7} {expr {$first + $k}}] |])\\\]\$" \
      south [microns [$box xMin]] [microns [$box xMax]]
  }
}

# ROUTING LAYERS
# The flow's layer settings and every pin and wire against the
# specification's top layers.
set file [open $limits]
set text [read $file]
close $file
if { ![regexp {top_layer\s*=\s*"(M[0-9])"} $text -> limit_layer] ||
     ![regexp {top_supply_layer\s*=\s*"(M[0-9])"} $text -> limit_supply_layer] } {
  stop "no top_layer or top_supply_layer in $limits"
}
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
regexp {M[0-9]$} $signal_layers flow_top
result "flow signal layers" [expr { $flow_top == $limit_layer && $top_signal_layer == $limit_layer }] \
  "signals $signal_layers, clock $clock_layers, limit $limit_layer"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set is_supply [expr { [$bterm getSigType] in {POWER GROUND} }]
      if { (!$is_supply && [$layer getRoutingLevel] > $limit_level) ||
           ($is_supply && [$layer getName] != $limit_supply_layer) } {
        lappend high "[$bterm getName] [$layer getName]"
      }
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments 0
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                       $odb::dbWireDecoder_VWIRE] } {
      continue
    }
    incr segments
    set layer [$decoder getLayer]
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > $limit_level } {
      lappend high "[$net getName] [$layer getName]"
      break
    }
  }
  if { $segments == 0 } {
    stop "net [$net getName] has a wire with no path"
  }
}
set supply_pins "supply pins on $limit_supply_layer"
result "pin and wire layers" [expr { [llength $high] == 0 }] \
  "signal pins up to $limit_layer, $supply_pins, $wired routed nets[expr { [llength $high] ? ", over: [lrange $high 0 5]" : "" }]"
if { $design == "piu" } {
  set top_grid 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if { [$shape isVia] } {
            continue
          }
          set top_grid [expr { max($top_grid, [[$shape getTechLayer] getRoutingLevel]) }]
        }
      }
    }
  }
  result "supply grid layers" [expr { $top_grid == [[$tech findLayer $limit_supply_layer] getRoutingLevel] }] \
    "grid reaches M$top_grid, limit $limit_supply_layer"
}

# SCAN
# Every flop but a synchronizer stage is a scan flop. After global placement
# each chain is traced in the netlist from its input port, through buffers
# and inverters, from flop to flop by SI to its output port, and the chain
# report must agree. Spare flops (spare_*) are on no chain by design.
set scan_flops {}
set plain {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [string match SDFH* $master] } {
    lappend scan_flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL|SDF)} $master] } {
    if { [scan_is_synchronizer $inst] } {
      incr synchronizers
    } else {
      lappend plain [$inst getName]
    }
  }
}
result "scan flops" [expr { [llength $plain] == 0 && [llength $scan_flops] > 0 }] \
  "[llength $scan_flops] scan flops, $synchronizers synchronizer stages, [llength $plain] other flops[expr { [llength $plain] ? ": [lrange $plain 0 5]" : "" }]"

# Loads reached from a net through buffers and inverters
proc chain_loads { net depth } {
  set loads {}
  if { $depth > 16 } {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin == "SI" } {
      lappend loads [list flop $inst]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend loads {*}[chain_loads [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $loads
}

set chains {}
dict for {clock indices} $scan_domains {
  lappend chains {*}$indices
}
if { !$stitched } {
  set open 0
  foreach inst $scan_flops {
    if { [[$inst findITerm SI] getNet] != "NULL" } {
      incr open
    }
  }
  result "scan chains" [expr { $open == 0 }] \
    "[llength $chains] chains planned, stitched after global placement; $open flops already wired on SI"
} else {
  set report_lengths [dict create]
  set file [open $chain_report]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if { [string is integer -strict [lindex $fields 0]] } {
      dict set report_lengths [lindex $fields 0] [lindex $fields 4]
    }
  }
  close $file

  set on_chain [dict create]
  set traced {}
  set chain_ok 1
  foreach chain $chains {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set net [$start getNet]
    set length 0
    set end ""
    while { $net != "NULL" } {
      set loads [chain_loads $net 0]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if { [llength $flops] == 1 } {
        set inst [lindex $flops 0 1]
        if { [dict exists $on_chain [$inst getName]] } {
          set end "loop at [$inst getName]"
          break
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif { [llength $flops] == 0 && [llength $ports] > 0 } {
        # The last flop may also drive a functional output, as in clean-4's
        # partition, where chain 4 ended on res_data[4]_reg: the chain ends
        # where its own scan output is among the ports reached.
        set port_names [lmap item $ports { lindex $item 1 }]
        set end [expr { "scan_out\[$chain\]" in $port_names ? "scan_out\[$chain\]" : [lindex $port_names 0] }]
        break
      } else {
        set end "[llength $flops] next flops"
        break
      }
    }
    set reported [expr { [dict exists $report_lengths $chain] ? [dict get $report_lengths $chain] : "none" }]
    set ok [expr { $end == "scan_out\[$chain\]" && $reported == $length }]
    set chain_ok [expr { $chain_ok && $ok }]
    lappend traced "$chain:$length[expr { $ok ? "" : " (ends at $end, report $reported)" }]"
  }
  set missing [expr { [llength $scan_flops] - [dict size $on_chain] }]
  set lengths [lmap item $traced {lindex [split $item :] 1}]
  result "scan chains" [expr { $chain_ok && [dict size $report_lengths] == [llength $chains] }] \
    "[llength $chains] chains traced, lengths [join $traced { }]"
  result "scan flops on chains" [expr { $missing == 0 }] \
    "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
}

# PARTITION SCAN PORTS AT THE TOP
if { $design == "piu" } {
  set joined 0
  set expected 0
  foreach inst $partitions part {0 1 2 3} {
    foreach k {0 1 2 3 4 5 6 7} {
      set chain [expr { 8 * $part + $k }]
      incr expected 2
      set in_net [[$inst findITerm "scan_in\[$k\]"] getNet]
      set reach 0
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      for { set hop 0 } { $hop < 16 && $net != "NULL" } { incr hop } {
        if { $net == $in_net } {
          set reach 1
          break
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master] } {
            set next [[[$iterm getInst] findITerm Y] getNet]
          }
        }
        set net $next
      }
      incr joined $reach
      set out_net [[$inst findITerm "scan_out\[$k\]"] getNet]
      foreach load [chain_loads $out_net 0] {
        if { $load == [list port "scan_out\[$chain\]"] } {
          incr joined
        }
      }
    }
  }
  result "partition chains" [expr { $joined == $expected }] "$joined of $expected partition scan pins joined to their ports"
}

# SPARE CELLS
# The top's spare clusters stand beside the ingress, the packer and the
# register block. A cluster is one tie cell, its gates and one flop, all
# named spare_ with the cluster's index. It belongs to the block with the
# nearest cell, and its flop must reach that block's clock port through
# tree buffers alone.
proc clock_source { net } {
  for { set hop 0 } { $hop < 128 && $net != "NULL" } { incr hop } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

if { $design == "piu" && $stitched } {
  set spare_blocks {u_ingress clk u_packer clk u_regs reg_clk}
  set spare_reach 10.0                   ;# um from a cluster's centre to its block's nearest cell
  set block_cells [dict create]
  foreach {name clock} $spare_blocks {
    dict set block_cells $name {}
  }
  set clusters [dict create]
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [regexp {^(FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr cell_count
    set box [$inst getBBox]
    set centre [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    if { [regexp {^spare_(tie_)?([0-9]+)} [$inst getName] -> tie index] } {
      dict lappend clusters $index [list $inst $centre]
      continue
    }
    set prefix [lindex [split [$inst getName] .] 0]
    if { [dict exists $block_cells $prefix] } {
      dict lappend block_cells $prefix $centre
    }
  }
  dict for {name centres} $block_cells {
    if { [llength $centres] == 0 } {
      stop "no cell of $name for the spare clusters"
    }
  }

  set per_block [dict create]
  set far 0.0
  set far_ok 1
  set gate_count 0
  set gate_faults {}
  set flop_clocks [dict create]
  set flop_faults {}
  set spare_count 0
  dict for {index members} $clusters {
    incr spare_count [llength $members]

    # Owning block
    set x_sum 0.0
    set y_sum 0.0
    foreach member $members {
      lassign [lindex $member 1] x y
      set x_sum [expr { $x_sum + $x }]
      set y_sum [expr { $y_sum + $y }]
    }
    set x0 [expr { $x_sum / [llength $members] }]
    set y0 [expr { $y_sum / [llength $members] }]
    set owner ""
    set distance 1e9
    foreach {name clock} $spare_blocks {
      foreach centre [dict get $block_cells $name] {
        lassign $centre x y
        set d [expr { hypot($x - $x0, $y - $y0) }]
        if { $d < $distance } {
          set distance $d
          set owner $name
        }
      }
    }
    dict incr per_block $owner
    set far [expr { max($far, $distance) }]
    set far_ok [expr { $far_ok && $distance <= $spare_reach }]
    set expected_clock [dict get $spare_blocks $owner]

    # Tie net
    set ties {}
    foreach member $members {
      set inst [lindex $member 0]
      if { [string match TIELO* [[$inst getMaster] getName]] } {
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
            lappend ties [$iterm getNet]
          }
        }
      }
    }
    if { [llength $ties] != 1 } {
      lappend gate_faults "cluster $index has [llength $ties] tie nets"
      set ties [list "NULL"]
    }
    set tie_net [lindex $ties 0]
    if { $tie_net != "NULL" && ![$tie_net isDoNotTouch] } {
      lappend gate_faults "[$tie_net getName] not dont_touch"
    }

    # Gates and flop
    set cluster_gates 0
    set flops 0
    foreach member $members {
      set inst [lindex $member 0]
      set master [$inst getMaster]
      if { [string match TIELO* [$master getName]] } {
        if { ![$inst isDoNotTouch] } {
          lappend gate_faults "[$inst getName] not dont_touch"
        }
        continue
      }
      set clock_pins {}
      set loose {}
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
          lappend clock_pins $iterm
        } elseif { $tie_net == "NULL" || [$iterm getNet] != $tie_net } {
          lappend loose [[$iterm getMTerm] getName]
        }
      }
      if { [$master isSequential] } {
        incr flops
        set source [expr { [llength $clock_pins] == 1 ? [clock_source [[lindex $clock_pins 0] getNet]] : "" }]
        dict incr flop_clocks [expr { $source == "" ? "no port" : $source }]
        if { $source != $expected_clock } {
          lappend flop_faults "[$inst getName] beside $owner clocked from [expr { $source == "" ? "no port" : $source }]"
        }
        if { [$inst isDoNotTouch] } {
          lappend flop_faults "[$inst getName] dont_touch"
        }
        if { [dict exists $on_chain [$inst getName]] } {
          lappend flop_faults "[$inst getName] on chain [dict get $on_chain [$inst getName]]"
        }
        if { [llength $loose] > 0 } {
          lappend flop_faults "[$inst getName] pins $loose not tied"
        }
      } else {
        incr cluster_gates
        if { ![$inst isDoNotTouch] } {
          lappend gate_faults "[$inst getName] not dont_touch"
        }
        if { [llength $loose] > 0 || [llength $clock_pins] > 0 } {
          lappend gate_faults "[$inst getName] pins [concat $loose [lmap iterm $clock_pins {[$iterm getMTerm] getName}]] not tied"
        }
      }
    }
    if { $flops != 1 } {
      lappend flop_faults "cluster $index has $flops flops"
    }
    if { $cluster_gates == 0 } {
      lappend gate_faults "cluster $index has no gates"
    }
    incr gate_count $cluster_gates
  }

  set present 1
  set counts {}
  foreach {name clock} $spare_blocks {
    set count [expr { [dict exists $per_block $name] ? [dict get $per_block $name] : 0 }]
    set present [expr { $present && $count > 0 }]
    lappend counts "$name $count"
  }
  set names [join [lmap {name clock} $spare_blocks {set name}] {, }]
  if { [dict size $clusters] == 0 } {
    result "spare clusters" 0 "no spare cells (spare_*), clusters needed beside $names"
  } else {
    set share [expr { 100.0 * $spare_count / $cell_count }]
    result "spare clusters" [expr { $present && $far_ok }] \
      [format "%d clusters, %d cells (%.2f%% of %d): %s, farthest %.1f um from its block (at most %.0f um)" \
        [dict size $clusters] $spare_count $share $cell_count [join $counts {, }] $far $spare_reach]
  }
  if { $gate_count == 0 } {
    set figure "no spare gates"
  } elseif { [llength $gate_faults] > 0 } {
    set figure "$gate_count gates, faults: [lrange $gate_faults 0 5]"
  } else {
    set figure "$gate_count gates, dont_touch with every input tied low"
  }
  result "spare gates" [expr { $gate_count > 0 && [llength $gate_faults] == 0 }] $figure

  set figure "flops [join [lmap {clock count} $flop_clocks {format "%d on %s" $count $clock}] {, }]"
  if { [dict size $flop_clocks] == 0 } {
    set figure "no spare flops"
  } elseif { [llength $flop_faults] > 0 } {
    append figure ", faults: [lrange $flop_faults 0 5]"
  } else {
    append figure ", off the chains, free of dont_touch"
  }
  result "spare flops" [expr { [dict size $flop_clocks] > 0 && [llength $flop_faults] == 0 }] $figure
}

# CLOCK GATES
# Every clock gate drives at least one load. The top's clock stage splits
# gates into copies by location; a copy without flops is still a clock
# sink, and in clean-8 the tree builder reached one at the die's corner
# through a chain of 25 delay buffers.
set gates 0
set idle {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  set loads 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    incr loads [llength [lmap bterm [$net getBTerms] { if { [$bterm getIoType] == "OUTPUT" } { set bterm } else { continue } }]]
  }
  if { $loads == 0 } {
    lappend idle [$inst getName]
  }
}
result "clock gate loads" [expr { $gates > 0 && [llength $idle] == 0 }] \
  [expr { [llength $idle] ? "[llength $idle] of $gates gates drive nothing: [join [lsort $idle] {, }]" : "each of $gates gates drives a load" }]

if { $misses > 0 } {
  puts "CHECK $design $stage: $misses checks failed"
  exit 1
}
puts "CHECK $design $stage: every check passed"
