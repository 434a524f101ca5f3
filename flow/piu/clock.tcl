# CLOCK TREES
# clk drives the top's own flops, the output SRAMs and the four partition
# clock pins. reg_clk drives the register file alone. Both trees are built
# from SLVT buffers, BUFx16f at the root and BUFx8 to BUFx16f below, clock
# wires on M5. In RVT the same tree reached the flops at 755 ps at SS
# before any delay was added; in SLVT, at 512 ps. The tree builder is not
# told about the partitions as obstructions: routed around them, the tree
# spread its flops' arrivals from 750 to 1,045 ps at SS; built straight and
# then legalized, from 650 to 880 ps.
source flow/piu_part/clock.tcl
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# HOLD REPAIR
# Every input port of the top is timed for hold from the mean register
# arrival, so each of the 256 in_data bits needs delay ahead of both its
# skid and head registers, and the SRAM inputs need about 50 ps more. The
# repairer's default limit of 20% of the instances is lifted so that such
# a run completes.
set hold_repair_options {-max_buffer_percent 60}

# The platform bars every fractional-drive cell, which takes the delay
# cells (HB) from hold repair. In RVT they give three to four times the
# delay of a BUFx2 for the same area: at the top's clock tree stage, hold
# repair took 2,217 of them where it had taken 8,221 buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# PARTITION LATENCY
# Each partition clocks its flops one tree latency after its clock pin. The
# partition flow measures that latency on its own tree and writes it beside
# its timing views, and the top reaches the four pins earlier by that much
# than its own flops, so that the band registers and the partitions' port
# registers see one edge.
proc partition_latency { } {
  set path build/piu_part/reports/clock_latency.rpt
  require_files $path
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp {mean latency\s+([0-9.]+)} $text -> latency] } {
    flow_fail "$path gives no mean latency"
  }
  return $latency
}

# The partition pins leave clk before the tree is built, as the SRAM pins
# do, and get a balanced branch of their own from the clock port. Delay
# buffers then go either ahead of that branch or between the port and the
# top's tree root, whichever side is early, until the pins see the edge one
# partition latency before the top's flops. Each pin must then lie within
# 30 ps of that target, the port skew that sign-off allows on this kit.
proc detach_partition_clocks { } {
  set detached {}
  foreach inst [instances_of piu_part] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    $iterm disconnect
    lappend detached [list $inst $net]
  }
  return $detached
}

# The branch is an H-tree drawn by hand: the four pins lie on one line, two
# either side of the centre, so a trunk from the port to the centre of that
# line and two equal arms with the same buffers at mirrored places give
# each pin the same delay. The tree builder stops on a net of four macro
# pins 760 um across (CTS-0065).
proc clock_buffer_at { name x y input_net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

proc clock_run { name net x0 y0 x1 y1 count } {
  for { set i 1 } { $i <= $count } { incr i } {
    set fraction [expr { double($i) / $count }]
    set net [clock_buffer_at ${name}_$i [expr { $x0 + ($x1 - $x0) * $fraction }] \
      [expr { $y0 + ($y1 - $y0) * $fraction }] $net]
  }
  return $net
}

proc build_partition_branch { detached } {
  set block [ord::get_db_block]
  set pins {}
  foreach item $detached {
    set box [[[lindex $item 0] findITerm clk] getBBox]
    lappend pins [list [lindex $item 0] [microns [$box xMin]] [microns [$box yMin]]]
  }
  set pins [lsort -real -index 1 $pins]
  set y [expr { [lindex $pins 0 2] - 3.0 }]
  set left_x [expr { ([lindex $pins 0 1] + [lindex $pins 1 1]) / 2.0 }]
  set right_x [expr { ([lindex $pins 2 1] + [lindex $pins 3 1]) / 2.0 }]
  set centre_x [expr { ($left_x + $right_x) / 2.0 }]

  set port_box [[$block findBTerm clk] getBBox]
  set port_x [microns [$port_box xMin]]
  set port_y [expr { [microns [$port_box yMin]] - 3.0 }]
  set root [clock_buffer_at partition_clock_root $port_x $port_y [[$block findBTerm clk] getNet]]
  set centre [clock_run partition_clock_trunk $root $port_x $port_y $centre_x $y 3]
  set left [clock_run partition_clock_west $centre $centre_x $y $left_x $y 3]
  set right [clock_run partition_clock_east $centre $centre_x $y $right_x $y 3]
  foreach item [lrange $pins 0 1] {
    [[lindex $item 0] findITerm clk] connect $left
  }
  foreach item [lrange $pins 2 3] {
    [[lindex $item 0] findITerm clk] connect $right
  }
  $root rename partition_clock
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

proc mean_partition_pin_arrival { } {
  set total 0.0
  set count 0
  foreach inst [instances_of piu_part] {
    set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    set total [expr { $total + $arrival }]
    incr count
  }
  return [expr { $total / $count }]
}

# A delay buffer takes over every load of a net but the one named, and is
# placed beside the net's driver.
proc insert_delay { net keep_inst name } {
  set block [ord::get_db_block]
  set new_net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set location {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      set location [[$iterm getInst] getLocation]
    }
  }
  if { $location == {} } {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set location [list [$box xMin] [expr { [$box yMin] - [dbu 6.0] }]]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" && [[$iterm getInst] getName] ne $keep_inst } {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  global_connect
}

proc balance_partition_clocks { latency } {
  set block [ord::get_db_block]
  set index 0
  while { 1 } {
    detailed_placement
    estimate_parasitics -placement
    set flop_arrival [mean_flop_clock_arrival clk]
    set pin_arrival [mean_partition_pin_arrival]
    set target [expr { $flop_arrival - $latency }]
    puts [format "top flops at %.1f ps, partition latency %.1f ps, pins at %.1f ps, wanted at %.1f ps" \
      $flop_arrival $latency $pin_arrival $target]
    if { abs($pin_arrival - $target) <= 12.0 } {
      break
    }
    if { $index >= 40 } {
      flow_fail "the partition pins are still off their target after 40 delay buffers"
    }
    if { $pin_arrival < $target } {
      insert_delay [$block findNet partition_clock] "" partition_clock_delay_$index
    } else {
      insert_delay [[$block findBTerm clk] getNet] partition_clock_root clock_root_delay_$index
    }
    incr index
  }
  foreach inst [instances_of piu_part] {
    set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    puts [format "%s clock pin at %.1f ps" [$inst getName] $arrival]
    if { abs($arrival - $target) > 30.0 } {
      flow_fail [format "%s clock pin %.1f ps from its target" [$inst getName] [expr { $arrival - $target }]]
    }
  }
}

proc mean_flop_clock_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || ![string is double $arrival] } {
      flow_fail "clock pin [get_full_name $pin] has no arrival"
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  if { $count == 0 } {
    flow_fail "no flop clock pin on $clock"
  }
  return [expr { $total / $count }]
}

# OUTPUT SRAM CLOCKS
# The packer's write data comes from flops behind clock gates, which see the
# edge well before the ungated leaves near the SRAMs. Each SRAM therefore
# joins the ungated leaf within 80 um whose arrival is nearest the mean
# arrival of the flops that drive its inputs, not simply the nearest leaf.
proc sram_driver_registers { inst } {
  set registers [dict create]
  set seen [dict create]
  set pending {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" && [$iterm getNet] != "NULL" &&
         [[$iterm getMTerm] getName] != "clk" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] != "OUTPUT" } {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        dict set registers [$driver getName] 1
      } elseif { ![[$driver getMaster] isBlock] && ![string match ICG* $master] } {
        foreach input [$driver getITerms] {
          if { [[$input getMTerm] getIoType] == "INPUT" && [$input getNet] != "NULL" &&
               [[$input getNet] getSigType] ni {POWER GROUND} } {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

proc attach_sram_clocks_by_arrival { detached } {
  estimate_parasitics -placement
  foreach item $detached {
    lassign $item inst root_net
    set total 0.0
    set registers [sram_driver_registers $inst]
    foreach name $registers {
      set total [expr { $total + [get_property [get_pins $name/CLK] arrival_max_rise] }]
    }
    set wanted [expr { $total / max(1, [llength $registers]) }]
    lassign [$inst getLocation] x y
    set best ""
    set best_error 0
    foreach leaf [clock_leaf_buffers $root_net] {
      lassign [$leaf getLocation] lx ly
      if { abs($lx - $x) + abs($ly - $y) > [dbu 80.0] } {
        continue
      }
      set error [expr { abs([get_property [get_pins [$leaf getName]/Y] arrival_max_rise] - $wanted) }]
      if { $best == "" || $error < $best_error } {
        set best $leaf
        set best_error $error
      }
    }
    if { $best == "" } {
      flow_fail "no ungated leaf within 80 um of [$inst getName]"
    }
    [$inst findITerm clk] connect [[$best findITerm Y] getNet]
    puts [format "clock of %s joined to leaf %s, %.1f ps from the mean of its %d driving flops" \
      [$inst getName] [$best getName] $best_error [llength $registers]]
  }
}

# CLOCK GATES
# The ingress gates take their enables from in_valid, which arrives 350 ps
# after the mean clock edge, so a gate must see the clock late and its
# flops soon after. The gates are therefore the strong SLVT cell, whose
# setup time is half that of ICGx1 in RVT, and a gate with flops spread
# over the band is split into copies by location, each with a shallow
# branch of its own. One gate over 328 flops had 175 ps from its clock pin
# to its flops; six copies, 60 to 75 ps.
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_gate_copies {
  u_ingress.u_head_gate.u_icg 6
  u_ingress.u_skid_gate.u_icg 6
  u_ingress.u_word_gate.u_icg 2
  u_packer.u_dense_gate.u_icg 3
}

proc sink_clusters { sinks count } {
  set sorted [lsort -integer -index 1 $sinks]
  set centres {}
  for { set k 0 } { $k < $count } { incr k } {
    set item [lindex $sorted [expr { int(($k + 0.5) * [llength $sorted] / $count) }]]
    lappend centres [lrange $item 1 2]
  }
  for { set round 0 } { $round < 20 } { incr round } {
    set groups [lrepeat $count {}]
    foreach item $sinks {
      lassign $item - x y
      set best 0
      set best_distance 1e18
      for { set k 0 } { $k < $count } { incr k } {
        lassign [lindex $centres $k] cx cy
        set distance [expr { ($x - $cx) ** 2 + ($y - $cy) ** 2 }]
        if { $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $item]]
    }
    set centres {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set size [expr { max(1, [llength $group]) }]
      lappend centres [list [expr { $sum_x / $size }] [expr { $sum_y / $size }]]
    }
  }
  return [list $groups $centres]
}

proc copy_clock_gate { gate_name count } {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if { $gate == "NULL" } {
    flow_fail "no clock gate $gate_name"
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  lassign [sink_clusters $sinks $count] groups centres
  $gate setLocation {*}[lindex $centres 0]
  for { set k 1 } { $k < $count } { incr k } {
    set name ${gate_name}_copy$k
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    $copy setLocation {*}[lindex $centres $k]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$copy findITerm GCLK] connect $net
    foreach item [lindex $groups $k] {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "clock gate $gate_name split into $count copies"
}

proc prepare_clock_gates { } {
  global clock_gate_master clock_gate_copies
  set master [[ord::get_db] findMaster $clock_gate_master]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      $inst swapMaster $master
    }
  }
  foreach {gate_name count} $clock_gate_copies {
    copy_clock_gate $gate_name $count
  }

  # The copies stretch the enable and test-enable nets across the band (a
  # test enable reached 1.03 ns of slew in clean-2), so design repair runs
  # again, with the test inputs' case analysis lifted as in placement.
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# The tree builder puts the flops behind some gates up to 95 ps after the
# mean of the top's flops. Each gate whose flops lie on average more than
# 20 ps from that mean takes its clock from the tree buffer within 150 um
# whose arrival puts them nearest it.
proc clock_gate_above { net } {
  while { 1 } {
    if { $net == "NULL" } {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc balance_clock_gates { root_net } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set total 0.0
  set count 0
  set groups [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set arrival [clock_arrival [get_full_name $pin]]
    set total [expr { $total + $arrival }]
    incr count
    set gate [clock_gate_above [[$inst findITerm CLK] getNet]]
    if { $gate != "" } {
      dict lappend groups [$gate getName] $arrival
    }
  }
  set mean [expr { $total / $count }]

  set candidates {}
  foreach buffer [clock_tree_buffers $root_net] {
    lappend candidates [list $buffer [clock_arrival [$buffer getName]/Y]]
  }
  set moved 0
  dict for {gate_name arrivals} $groups {
    set group_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set deviation [expr { $group_mean - $mean }]
    if { abs($deviation) <= 20.0 } {
      continue
    }
    set gate [$block findInst $gate_name]
    set wanted [expr { [clock_arrival $gate_name/CLK] - $deviation }]
    lassign [$gate getLocation] x y
    set best ""
    set best_error 0
    foreach item $candidates {
      lassign $item buffer arrival
      lassign [$buffer getLocation] bx by
      if { abs($bx - $x) + abs($by - $y) > [dbu 150.0] } {
        continue
      }
      set error [expr { abs($arrival - $wanted) }]
      if { $best == "" || $error < $best_error } {
        set best $buffer
        set best_error $error
      }
    }
    if { $best != "" && $best_error < abs($deviation) } {
      set iterm [$gate findITerm CLK]
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
      puts [format "clock gate %s: flops %.1f ps from the mean, clock taken from %s" \
        $gate_name $deviation [$best getName]]
    }
  }
  puts [format "top flops on clk: %d, mean arrival %.1f ps, %d clock gates moved" $count $mean $moved]
}

proc build_clock_tree { } {
  global clock_buffers clock_root_buffer
  set latency [partition_latency]
  prepare_clock_gates
  set srams [detach_sram_clocks]
  set partitions [detach_partition_clocks]
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -no_obstruction_aware -repair_clock_nets
  set_propagated_clock [all_clocks]
  attach_sram_clocks_by_arrival $srams
  set root_net [[[ord::get_db_block] findBTerm clk] getNet]
  balance_clock_gates $root_net
  estimate_parasitics -placement
  repair_clock_nets
  build_partition_branch $partitions
  balance_partition_clocks $latency
}
