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

# The top's long leaf nets set their slew by the wire, which is the same
# at every corner (clean-2's placed top: 83 ps at TT and 88 at SS on one
# pin), so the pin slew repair keeps under 55 ps at the loaded corners
# against sign-off's 60 ps at TT, not the partition's 75 ps at SS.
set clock_slew_limit 55.0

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
# partition's abstract measures that latency at each corner in the session
# of its view (midway between early and late, clock port undriven), and the
# top reaches the four pins earlier by that much than the mean of its own
# registers, so that both levels see one edge at every corner.
set balance_corners {ss ff}

proc partition_latency { corner } {
  global partition_dir
  set path $partition_dir/reports/clock_latency_$corner.rpt
  require_files $path
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp "mean latency (\[0-9.\]+) ps at $corner" $text -> latency] } {
    flow_fail "$path gives no mean latency at $corner"
  }
  return $latency
}

# The partition pins leave clk before the tree is built, as the SRAM pins
# do, and get a balanced branch of their own from the clock port. Delay
# buffers then go either ahead of that branch or between the port and the
# top's tree root, whichever side is early, until the pins see the edge one
# partition latency before the mean of the top's registers at each corner.
# Each pin must then lie within 30 ps of that target at every corner, the
# port skew that sign-off allows on this kit.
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
# line, two equal arms and four equal legs with the same buffers at
# mirrored places give each pin the same delay. The tree builder stops on a
# net of four macro pins 760 um across (CTS-0065). Buffers stand at most
# 36 um apart and each leg ends in a buffer under its pin. With 50 to 85 um
# between buffers and one net across two partition pins, clean-2's branch
# reached the pins 33 to 67 ps sooner at SS once routed than the placement
# estimate had it, and the east pins 33 ps before the west ones. Its nets
# are marked as clock nets, so that the estimate takes the clock wires' M5
# resistance for them as for the tree, and repair leaves them alone. Left
# as signal nets they were estimated about 20 ps slower at SS, until global
# routing marked them.
set branch_spacing 36.0

proc clock_buffer_at { name x y input_net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

proc clock_run { name net x0 y0 x1 y1 } {
  global branch_spacing
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil($length / $branch_spacing))) }]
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
  set centre [clock_run partition_clock_trunk $root $port_x $port_y $centre_x $y]
  set arms [list \
    [clock_run partition_clock_west $centre $centre_x $y $left_x $y] \
    [clock_run partition_clock_east $centre $centre_x $y $right_x $y]]
  set arm_x [list $left_x $right_x]
  foreach item $pins index {0 1 2 3} {
    lassign $item inst pin_x
    set arm [expr { $index / 2 }]
    set leg [clock_run partition_clock_leg$index [lindex $arms $arm] [lindex $arm_x $arm] $y $pin_x $y]
    [$inst findITerm clk] connect $leg
  }
  $root rename partition_clock
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Arrival of the rising clock edge at a pin at one corner, midway between
# the early and the late path, as the port budgets count it.
proc corner_clock_arrival { pin_name corner } {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set best ""
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> path_corner] || $path_corner ne $corner } {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if { $best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best) } {
        set best $time
      }
    }
    $paths finish
    if { $best eq "" } {
      flow_fail "$pin_name has no clock arrival at $corner"
    }
    lappend times $best
  }
  return [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]
}

proc partition_pin_arrivals { corner } {
  set arrivals [dict create]
  foreach inst [instances_of piu_part] {
    dict set arrivals [$inst getName] [corner_clock_arrival "[$inst getName]/clk" $corner]
  }
  return $arrivals
}

# A delay buffer takes over every load of a net but the one named, and is
# placed beside the net's driver.
proc insert_delay { net keep_inst name master } {
  set block [ord::get_db_block]
  set new_net [odb::dbNet_create $block $name]
  $new_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
  return $buffer
}

proc remove_delay { buffer } {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# The pins' offset from their target at each corner: the mean pin arrival
# less the top's mean register arrival and the partition latency.
proc partition_clock_offsets { latencies } {
  global balance_corners
  detailed_placement
  estimate_parasitics -placement
  set offsets [dict create]
  foreach corner $balance_corners {
    set top [mean_clock_arrival clk $corner]
    set pins [dict values [partition_pin_arrivals $corner]]
    set pin_mean [expr { [tcl::mathop::+ {*}$pins] / [llength $pins] }]
    set target [expr { $top - [dict get $latencies $corner] }]
    dict set offsets $corner [expr { $pin_mean - $target }]
    puts [format "%s: top registers at %.1f ps, partition latency %.1f ps, pins at %.1f ps, wanted at %.1f ps" \
      $corner $top [dict get $latencies $corner] $pin_mean $target]
  }
  return $offsets
}

# The two sides scale differently between corners: the partition's own
# tree is RVT, its branch SLVT with long wires, the top's tree SLVT. With
# RVT delay cells alone, clean-2's placed top stopped with the pins 11 ps
# early at SS and 10 ps late at FF. So the delay is made of RVT and SLVT
# cells in the proportion that meets both corners: one of each is placed
# and measured, the counts that null both offsets are solved from those
# two steps, and single cells then trim what rounding leaves while they
# bring the offsets nearer.
set balance_cells {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL}

proc offset_cost { offsets } {
  set cost 0.0
  foreach offset $offsets {
    set cost [expr { $cost + $offset * $offset }]
  }
  return $cost
}

# A positive count delays the top's root, a negative one the branch.
proc place_balance_delays { master count } {
  global balance_index
  set block [ord::get_db_block]
  set placed {}
  for { set i 0 } { $i < abs($count) } { incr i } {
    if { $count > 0 } {
      lappend placed [insert_delay [[$block findBTerm clk] getNet] partition_clock_root \
        clock_root_delay_$balance_index $master]
    } else {
      lappend placed [insert_delay [$block findNet partition_clock] "" partition_clock_delay_$balance_index $master]
    }
    incr balance_index
  }
  return $placed
}

proc balance_partition_clocks { } {
  global balance_corners balance_cells balance_index
  set balance_index 0
  set latencies [dict create]
  foreach corner $balance_corners {
    dict set latencies $corner [partition_latency $corner]
  }
  set offsets [dict values [partition_clock_offsets $latencies]]

  # One cell of each kind on the late side, each measured. A root delay
  # moves the pins earlier against the top's registers.
  set side [expr { [lindex $offsets 0] > 0 ? 1 : -1 }]
  set steps {}
  foreach master $balance_cells {
    place_balance_delays $master $side
    set new_offsets [dict values [partition_clock_offsets $latencies]]
    lappend steps [lmap new $new_offsets old $offsets { expr { ($old - $new) * $side } }]
    set offsets $new_offsets
  }

  # Counts that null both corners: offsets = rvt * step(rvt) + slvt * step(slvt)
  lassign $steps rvt_step slvt_step
  lassign $rvt_step a c
  lassign $slvt_step b d
  lassign $offsets e f
  set determinant [expr { $a * $d - $b * $c }]
  if { abs($determinant) > 1e-6 } {
    set rvt [expr { ($e * $d - $b * $f) / $determinant }]
    set slvt [expr { ($a * $f - $c * $e) / $determinant }]
    set best {}
    set best_cost [offset_cost $offsets]
    foreach r [list [expr { int(floor($rvt)) }] [expr { int(ceil($rvt)) }]] {
      foreach v [list [expr { int(floor($slvt)) }] [expr { int(ceil($slvt)) }]] {
        set cost [offset_cost [list [expr { $e - $r * $a - $v * $b }] [expr { $f - $r * $c - $v * $d }]]]
        if { $cost < $best_cost } {
          set best [list $r $v]
          set best_cost $cost
        }
      }
    }
    puts [format "balance: %.2f RVT and %.2f SLVT delay cells null both corners, %s placed" $rvt $slvt $best]
    if { $best != {} } {
      lassign $best r v
      place_balance_delays [lindex $balance_cells 0] $r
      place_balance_delays [lindex $balance_cells 1] $v
      set offsets [dict values [partition_clock_offsets $latencies]]
    }
  }

  # Single cells to trim, kept only while they bring the offsets nearer.
  set moves [list [list [lindex $balance_cells 0] 1 $rvt_step] [list [lindex $balance_cells 0] -1 $rvt_step] \
    [list [lindex $balance_cells 1] 1 $slvt_step] [list [lindex $balance_cells 1] -1 $slvt_step]]
  for { set round 0 } { $round < 6 } { incr round } {
    set cost [offset_cost $offsets]
    set best {}
    set best_cost [expr { $cost - 1.0 }]
    foreach move $moves {
      lassign $move master count step
      set predicted [offset_cost [lmap offset $offsets change $step { expr { $offset - $count * $change } }]]
      if { $predicted < $best_cost } {
        set best $move
        set best_cost $predicted
      }
    }
    if { $best == {} } {
      break
    }
    set buffer [place_balance_delays [lindex $best 0] [lindex $best 1]]
    set new_offsets [dict values [partition_clock_offsets $latencies]]
    if { [offset_cost $new_offsets] >= $cost } {
      puts "[$buffer getName] taken out again, the pins were nearer their target without it"
      remove_delay $buffer
      set offsets [dict values [partition_clock_offsets $latencies]]
      break
    }
    set offsets $new_offsets
  }

  foreach corner $balance_corners {
    set target [expr { [mean_clock_arrival clk $corner] - [dict get $latencies $corner] }]
    dict for {name arrival} [partition_pin_arrivals $corner] {
      puts [format "%s clock pin at %s: %.1f ps, %+.1f ps from its target" $name $corner $arrival [expr { $arrival - $target }]]
      if { abs($arrival - $target) > 30.0 } {
        flow_fail [format "%s clock pin %.1f ps from its target at %s" $name [expr { $arrival - $target }] $corner]
      }
    }
  }
}

# OUTPUT SRAM CLOCKS
# The packer's write data comes from flops behind clock gates, which see the
# edge well before the ungated leaves near the SRAMs. Each SRAM therefore
# takes the ungated leaf within 80 um whose arrival is nearest the mean
# arrival of the flops that drive its inputs, not simply the nearest leaf.
# It gets a buffer of its own beside its clock pin, fed from the leaf's
# input, so that it sees the leaf's edge. Hung on the leaf itself, the pin
# drew a wire of up to 80 um across the leaf's flops, which in clean-2 gave
# the SRAM clocks 170 and 214 ps of slew at TT and four of the packer's
# flops on those leaves 70 to 83 ps.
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
    lassign $item inst root_net pin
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
    set block [ord::get_db_block]
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set pin_box [$pin getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "clock of %s from its own buffer beside leaf %s, %.1f ps from the mean of its %d driving flops" \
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

# Sinks grouped by location into at most COUNT clusters (k-means, seeded
# at quantiles of x). A cluster that loses all its sinks is seeded again at
# the sink farthest from its own cluster's centre; without that its centre
# became (0, 0): in clean-8 one of u_ingress.u_skid_gate's six copies was
# placed at the die's corner with no flop behind it, and the tree builder
# reached it through a chain of 25 delay buffers. Clusters still empty
# after the last round are dropped.
proc sink_clusters { sinks count } {
  set sorted [lsort -integer -index 1 $sinks]
  set centres {}
  for { set k 0 } { $k < $count } { incr k } {
    set item [lindex $sorted [expr { int(($k + 0.5) * [llength $sorted] / $count) }]]
    lappend centres [lrange $item 1 2]
  }
  for { set round 0 } { $round < 20 } { incr round } {
    set groups [lrepeat $count {}]
    set farthest ""
    set farthest_distance -1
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
      if { $best_distance > $farthest_distance } {
        set farthest [lrange $item 1 2]
        set farthest_distance $best_distance
      }
    }
    set next {}
    set reseeded 0
    foreach group $groups {
      if { [llength $group] == 0 } {
        if { !$reseeded && $farthest_distance > 0 } {
          lappend next $farthest
          set reseeded 1
        } else {
          lappend next [lindex $centres [llength $next]]
        }
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set size [llength $group]
      lappend next [list [expr { $sum_x / $size }] [expr { $sum_y / $size }]]
    }
    set centres $next
  }
  set kept_groups {}
  set kept_centres {}
  foreach group $groups centre $centres {
    if { [llength $group] > 0 } {
      lappend kept_groups $group
      lappend kept_centres $centre
    }
  }
  return [list $kept_groups $kept_centres]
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
  if { [llength $groups] != $count } {
    puts "clock gate $gate_name: its sinks form [llength $groups] clusters, not $count"
  }
  set count [llength $groups]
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
    } else {
      puts [format "clock gate %s: flops %.1f ps from the mean, no tree buffer within 150 um brings them nearer" \
        $gate_name $deviation]
    }
  }
  puts [format "top flops on clk: %d, mean arrival %.1f ps, %d clock gates moved" $count $mean $moved]
}

# CLOCK PIN SLEW
# The tree builder's sink clusters can join flops far apart on one leaf: in
# clean-2 two row-sum flops sat 94 um from their leaf buffer and saw 86 ps
# of slew at TT. The partition flow's pin moves find no other net for them,
# and the leaf is already the largest buffer. So a flop pin still over the
# limit gets a buffer of the leaf's kind beside it, fed from the leaf's
# input, which takes every sink of that leaf within 20 um of the pin.
proc split_slow_clock_pins { } {
  global clock_slew_limit
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set split 0
  set moved [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ||
         [dict exists $moved [get_full_name $pin]] } {
      continue
    }
    if { [clock_pin_slew [get_full_name $pin]] <= $clock_slew_limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set leaf [net_driver $net]
    if { $leaf == "" || ![is_clock_buffer $leaf] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set group {}
    foreach other [$net getITerms] {
      if { [[$other getMTerm] getIoType] != "INPUT" } {
        continue
      }
      lassign [[$other getInst] getLocation] ox oy
      if { abs($ox - $x) + abs($oy - $y) <= [dbu 20.0] } {
        lappend group $other
      }
    }
    set name clock_split_$split
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block $name]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $new_net
    foreach other $group {
      move_clock_pin $other $new_net
      dict set moved [clock_pin_name $other] 1
    }
    puts "clock pins near [clock_pin_name $iterm]: [llength $group] moved from [$leaf getName] to $name"
    incr split
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period
# (44.4 ps) of the mean register arrival at every corner. The tree builder
# does not see that window. In clean-3's top the south band registers
# between part1 and the centre column took their clock from leaves that a
# level-two buffer on the north edge drove down 140 um of wire: after the
# tree, core_frame_reg sat 46.7 ps and core_valid_reg 38.0 ps after the mean
# at SS on placement estimates, and in top trial-1 part0_reset_n_reg failed
# sign-off at 52.8 ps. A port register beyond 30 ps of the mean at SS or FF
# is first moved, on its own, to a net of its branch within 100 um whose
# nearest load sees the edge nearer the mean and which has room under the
# fanout limit. Each move is measured at both corners and taken back unless
# it brings the register nearer and keeps every load of that net under the
# slew limit. Moving the buffers above such registers instead, which moves
# every register below them at once, also moved ingress skid registers and
# cost 9 ps of setup at SS on global route estimates of trial-1's top.
set port_window_tolerance 30.0         ;# ps
set port_retap_radius 100.0            ;# um

# Port registers on clk, as sign-off counts them (735 in top trial-1): the
# scan data ports count, since func holds only the scan enable and the
# chain ends' SI pins stay timed from scan_in; the resets, the scan enable
# and mode, and the register file's clock do not.
proc top_port_registers { } {
  set registers {}
  foreach name [port_registers {scan_en scan_mode rst_n reg_rst_n reg_clk}] {
    set pin [get_pins -quiet $name/CLK]
    if { $pin eq "" || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    if { [get_name [lindex [get_property $pin clocks] 0]] eq "clk" } {
      lappend registers $name
    }
  }
  return $registers
}

# The mean clock arrival of clk at each of the corners given
proc clock_means { corners } {
  set means [dict create]
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}

proc port_window_means { } {
  global balance_corners
  estimate_parasitics -placement
  return [clock_means $balance_corners]
}

# The larger offset from the mean of a clock pin over the balance corners
proc port_window_offset { pin_name means } {
  global balance_corners
  set worst 0.0
  foreach corner $balance_corners {
    set offset [expr { [corner_clock_arrival $pin_name $corner] - [dict get $means $corner] }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
    }
  }
  return $worst
}

# Buffers that set the branch's latency as a whole
proc fixed_clock_buffer { inst } {
  foreach pattern {partition_clock* clock_root_delay* delaybuf_* clkbuf_regs_* balance_*} {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Nets of a register's branch that could clock it, within a radius of it,
# driven by a clock buffer that may take a load and under the fanout limit,
# each with the offset from the mean that its nearest load sees, plus a lead
# for a buffer still to come: {net |offset + lead|}
proc port_tap_candidates { inst exclude radius means lead } {
  global clock_fanout_limit
  set home [[$inst findITerm CLK] getNet]
  lassign [item_place $inst] x y
  set candidates {}
  foreach candidate [clock_branch_nets [clock_branch_root $home]] {
    if { $candidate == $exclude } {
      continue
    }
    set driver [net_driver $candidate]
    if { $driver == "" || ![is_clock_buffer $driver] || [fixed_clock_buffer $driver] } {
      continue
    }
    lassign [item_place $driver] dx dy
    if { abs($dx - $x) + abs($dy - $y) > [dbu $radius] } {
      continue
    }
    set nearest {}
    set loads 0
    foreach load [$candidate getITerms] {
      if { [[$load getMTerm] getIoType] != "INPUT" } {
        continue
      }
      incr loads
      lassign [item_place [$load getInst]] lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $nearest == {} || $distance < $nearest_distance } {
        set nearest $load
        set nearest_distance $distance
      }
    }
    if { $nearest == {} || $loads >= $clock_fanout_limit } {
      continue
    }
    set offset [port_window_offset [clock_pin_name $nearest] $means]
    lappend candidates [list $candidate [expr { abs($offset + $lead) }]]
  }
  return $candidates
}

# A clock gate whose port registers lie beyond the window as a group is
# moved first, as a whole: in clean-4's placed top, balance_clock_gates had
# put u_ingress.u_head_gate.u_icg_copy1 on a tap across the centre column,
# the wire to it was buffered afterwards, and its 30 flops came 57 to 65 ps
# after the mean, where no net of its own branch could bring one back. Its
# clock input is tried on the four nets of its own branch within 150 um
# whose nearest load sees the edge nearest the mean less the gate's own
# delay to its port registers, each measured at SS and FF, and the move is
# kept if it brings the worst of those registers nearer by 5 ps or more.
set gate_retap_radius 150.0            ;# um
set gate_input_slew 110.0              ;# ps

proc retap_port_gates { registers means } {
  global port_window_tolerance gate_retap_radius gate_input_slew
  set block [ord::get_db_block]
  set gates [dict create]
  foreach name $registers {
    set inst [$block findInst $name]
    set gate [clock_gate_above [[$inst findITerm CLK] getNet]]
    if { $gate != "" } {
      dict lappend gates [$gate getName] $name
    }
  }
  set moved 0
  dict for {gate_name names} $gates {
    set offsets [lmap name $names { port_window_offset $name/CLK $means }]
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr { abs($offset) } }]]
    if { $worst <= $port_window_tolerance } {
      continue
    }
    set gate [$block findInst $gate_name]
    set iterm [$gate findITerm CLK]
    set home [$iterm getNet]
    set mean_offset [expr { [tcl::mathop::+ {*}$offsets] / [llength $offsets] }]
    set gate_offset [port_window_offset $gate_name/CLK $means]
    # the register offset that a net gives, as the gate's input sees it
    set lead [expr { $mean_offset - $gate_offset }]
    set candidates [port_tap_candidates $gate $home $gate_retap_radius $means $lead]
    set best {}
    set best_worst [expr { $worst - 5.0 }]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
      set net [lindex $candidate 0]
      move_clock_pin $iterm $net
      set trial [port_window_means]
      set trial_worst [tcl::mathfunc::max {*}[lmap name $names { expr { abs([port_window_offset $name/CLK $trial]) } }]]
      set input_slew [clock_pin_slew $gate_name/CLK]
      puts [format "port registers: gate %s on %s, its %d port registers at worst %.1f ps, slew at its input %.1f ps" \
        $gate_name [$net getName] [llength $names] $trial_worst $input_slew]
      if { $trial_worst < $best_worst && $input_slew <= $gate_input_slew } {
        set best $net
        set best_worst $trial_worst
      }
      move_clock_pin $iterm $home
    }
    if { $best == {} } {
      puts [format "port registers: gate %s left, its %d port registers at worst %.1f ps" $gate_name [llength $names] $worst]
      continue
    }
    move_clock_pin $iterm $best
    set means [port_window_means]
    puts [format "port registers: gate %s moved from %s to %s, its %d port registers from %.1f to %.1f ps at worst" \
      $gate_name [$home getName] [$best getName] [llength $names] $worst $best_worst]
    incr moved
  }
  puts "port registers: $moved clock gates moved"
  return $means
}

proc retap_port_registers { } {
  global port_window_tolerance port_retap_radius clock_slew_limit
  set block [ord::get_db_block]
  set registers [top_port_registers]
  set means [retap_port_gates $registers [port_window_means]]
  set outside {}
  foreach name $registers {
    set offset [port_window_offset $name/CLK $means]
    if { abs($offset) > $port_window_tolerance } {
      lappend outside [list $name $offset]
    }
  }
  puts [format "port registers: %d of %d beyond %.0f ps of the mean at SS or FF" [llength $outside] \
    [llength $registers] $port_window_tolerance]
  set moved 0
  set leaves 0
  foreach item [lsort -real -decreasing -index 1 [lmap item $outside { list [lindex $item 0] [expr { abs([lindex $item 1]) }] }]] {
    set name [lindex $item 0]
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set home [$iterm getNet]
    set before [port_window_offset $name/CLK $means]
    set candidates {}
    foreach candidate [port_tap_candidates $inst $home $port_retap_radius $means 0.0] {
      if { [lindex $candidate 1] < abs($before) - 5.0 } {
        lappend candidates $candidate
      }
    }

    # The three most promising, measured after the move: the register must
    # come nearer the mean and every load of the net stay under the limit.
    set done 0
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 2] {
      set net [lindex $candidate 0]
      move_clock_pin $iterm $net
      set trial [port_window_means]
      set after [port_window_offset $name/CLK $trial]
      set worst_slew 0.0
      foreach load [$net getITerms] {
        if { [[$load getMTerm] getIoType] == "INPUT" } {
          set worst_slew [expr { max($worst_slew, [clock_pin_slew [clock_pin_name $load]]) }]
        }
      }
      if { abs($after) < abs($before) - 5.0 && $worst_slew <= $clock_slew_limit } {
        set means $trial
        puts [format "port registers: %s moved from %s to %s, %+.1f to %+.1f ps, slew %.1f ps" $name \
          [$home getName] [$net getName] $before $after $worst_slew]
        incr moved
        set done [expr { abs($after) <= $port_window_tolerance ? 1 : 2 }]
        break
      }
      move_clock_pin $iterm $home
      puts [format "port registers: %s not moved to %s (%+.1f ps, slew %.1f ps)" $name [$net getName] $after $worst_slew]
    }
    # A gated register's branch is the gate's own few nets, so a leaf of
    # its own is not tried there: the gate was moved above if it could be.
    # A move that leaves the register beyond the window (done 2) is
    # followed by a leaf of its own where that brings it nearer.
    if { $done != 1 && [clock_gate_above [$iterm getNet]] != "" } {
      set means [port_window_means]
      puts [format "port registers: %s left at %+.1f ps behind a clock gate" $name \
        [port_window_offset $name/CLK $means]]
    } elseif { $done != 1 } {
      set means [port_window_means]
      set result [own_port_leaf $name $means]
      if { $result != {} } {
        set means [lindex $result 0]
        incr leaves
      }
    }
  }
  puts "port registers: $moved moved, $leaves on leaves of their own"
}

# A register that no net near it brings within the window gets a leaf of
# its own: a chain of one to four buffers beside it, fed from the net of
# its branch within 150 um that lands it nearest the mean. The chain's
# length sets the delay that the leaf adds: in top trial t2 the south band
# under part0 had only a leaf fed down 130 um of wire from the north edge
# (core_valid_reg +155.5 ps at SS) and a net of the branch without the
# register tree's delay buffers (-72.3 ps), so no single buffer could land
# core_valid_reg and core_frame_reg within the window, and both ended 79 ps
# ahead of the mean on the routed top. For each length, the four nets whose
# nearest load sees the edge that many buffer delays (20 ps each) before
# the mean are tried. The loads of that net and the register stay under the
# clock pin limit; the chain's first input, which no sink shares, may see
# up to twice that, and its output edge is sharp.
set own_leaf_buffer BUFx8_ASAP7_75t_SL
set own_leaf_radius 150.0              ;# um
set own_leaf_input_slew 110.0          ;# ps
set own_leaf_buffer_delay 20.0         ;# ps, a lead for each buffer of the chain
set own_leaf_max_chain 4
set own_leaf_count 0

# A chain of buffers beside an instance; returns the first and the last
proc place_leaf_chain { length x y } {
  global own_leaf_buffer own_leaf_count
  set first ""
  set last ""
  for { set index 0 } { $index < $length } { incr index } {
    set buffer [place_clock_buffer clkbuf_port_own_$own_leaf_count $own_leaf_buffer $x $y]
    incr own_leaf_count
    if { $last ne "" } {
      [$buffer findITerm A] connect [[$last findITerm Y] getNet]
    } else {
      set first $buffer
    }
    set last $buffer
  }
  return [list $first $last]
}

proc remove_leaf_chain { first } {
  set block [ord::get_db_block]
  set buffer $first
  while { $buffer ne "" } {
    set net [[$buffer findITerm Y] getNet]
    set next ""
    foreach load [$net getITerms] {
      if { [[$load getMTerm] getIoType] == "INPUT" && [string match clkbuf_port_own_* [[$load getInst] getName]] } {
        set next [$load getInst]
      }
    }
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set buffer $next
  }
}

proc own_port_leaf { name means } {
  global own_leaf_radius own_leaf_input_slew clock_slew_limit own_leaf_buffer_delay own_leaf_max_chain
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  set home [$iterm getNet]
  set before [port_window_offset $name/CLK $means]
  lassign [$inst getLocation] x y
  set best {}
  set best_error [expr { abs($before) - 5.0 }]
  set tried 0
  for { set length 1 } { $length <= $own_leaf_max_chain } { incr length } {
    set candidates [port_tap_candidates $inst "" $own_leaf_radius $means [expr { $length * $own_leaf_buffer_delay }]]
    if { [llength $candidates] == 0 } {
      continue
    }
    lassign [place_leaf_chain $length $x $y] first last
    move_clock_pin $iterm [[$last findITerm Y] getNet]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
      set net [lindex $candidate 0]
      [$first findITerm A] connect $net
      set trial [port_window_means]
      set after [port_window_offset $name/CLK $trial]
      set worst_slew [clock_pin_slew $name/CLK]
      foreach load [$net getITerms] {
        if { [[$load getMTerm] getIoType] == "INPUT" && $load != [$first findITerm A] } {
          set worst_slew [expr { max($worst_slew, [clock_pin_slew [clock_pin_name $load]]) }]
        }
      }
      set input_slew [clock_pin_slew [$first getName]/A]
      puts [format "port registers: %s on a leaf of %d buffers from %s, %+.1f ps, slew %.1f ps, at the leaf's input %.1f ps" \
        $name $length [$net getName] $after $worst_slew $input_slew]
      incr tried
      if { abs($after) < $best_error && $worst_slew <= $clock_slew_limit && $input_slew <= $own_leaf_input_slew } {
        set best [list $net $length]
        set best_error [expr { abs($after) }]
      }
      [$first findITerm A] disconnect
    }
    move_clock_pin $iterm $home
    remove_leaf_chain $first
  }
  if { $tried == 0 } {
    puts [format "port registers: %s left at %+.1f ps, no net within %.0f um for a leaf" $name $before $own_leaf_radius]
    return {}
  }
  if { $best == {} } {
    puts [format "port registers: %s left at %+.1f ps, no leaf brings it nearer" $name $before]
    return {}
  }
  lassign $best net length
  lassign [place_leaf_chain $length $x $y] first last
  move_clock_pin $iterm [[$last findITerm Y] getNet]
  [$first findITerm A] connect $net
  global_connect
  detailed_placement
  set means [port_window_means]
  puts [format "port registers: %s from %+.1f to %+.1f ps on a leaf of %d buffers of its own fed from %s" $name $before \
    [port_window_offset $name/CLK $means] $length [$net getName]]
  return [list $means]
}

proc build_clock_tree { } {
  global clock_buffers clock_root_buffer balance_corners
  foreach corner $balance_corners {
    partition_latency $corner
  }
  prepare_clock_gates
  set srams [detach_sram_clocks]
  set partitions [detach_partition_clocks]
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -no_obstruction_aware -repair_clock_nets
  set_propagated_clock [all_clocks]
  attach_sram_clocks_by_arrival $srams
  global_connect
  detailed_placement

  # The gates are balanced on the repaired nets, because the repair's
  # buffers move their branches: in clean-2 the core register gate's 32
  # flops ended 75 ps after the mean at SS, scale[21] among them.
  estimate_parasitics -placement
  repair_clock_nets
  set root_net [[[ord::get_db_block] findBTerm clk] getNet]
  balance_clock_gates $root_net
  estimate_parasitics -placement
  repair_clock_nets
  repair_clock_pin_slew
  split_slow_clock_pins
  build_partition_branch $partitions
  balance_partition_clocks
  retap_port_registers
}

# POST-ROUTE BALANCE
# The clock stage balances the partition pins on placement estimates. On
# clean-4's routed top, read with its extracted wires, the pins stood
# +21.9, +21.6, +10.9 and +6.6 ps from their target at SS, +7.2 to -5.0 at
# TT and -2.8 to -13.3 at FF: routing slowed the branch, its west arm
# carries about half as much wire capacitance again as the east, and the
# partition's RVT tree scales more from FF to SS than the top's SLVT tree.
# Flat timing then put the partitions' registers after the top's at SS, and
# the top's input budgets, which count from the mean of all registers,
# missed setup by 12.6 ps where the top's own run had +2.8 ps.
#
# The route-eco stage therefore trims the balance on the extracted wires by
# changing cells in place, so that every net keeps its extracted
# parasitics while it is measured: the delay chain ahead of the top's tree
# root (a slower cell there moves every pin earlier against the top's
# registers) and the branch buffers of the trunk, the two arms and the four
# legs. The chain's cells drive one short net each and take any drive
# strength; the branch drives long wires and keeps its drive, changing only
# the threshold voltage. Each kind of change is measured once on one cell of
# its group, at SS, TT and FF, the changes are then chosen one at a time on
# those measured steps while they lower the sum of squared offsets, and the
# result is measured again and kept only if it is nearer than the start.
# The stage reroutes the nets of every changed cell.
set trim_corners {ss tt ff}
set trim_chain_masters {
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
}
set trim_branch_masters {BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}

# The last cell of the chain drives the top's tree root: in clean-5 the
# balance made it a BUFx2 in LVT, which drove the root's 16 fF with a
# 107 ps slew at SS. Only cells that drive another cell of the chain change.
proc drives_only_chain { inst } {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match clock_root_delay_* [[$iterm getInst] getName]] } {
      return 0
    }
  }
  return 1
}

proc trim_groups { } {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string match clock_root_delay_* $name] } {
      if { [drives_only_chain $inst] } {
        dict lappend groups chain $inst
      }
    } elseif { $name eq "partition_clock_root" || [string match partition_clock_trunk_* $name] } {
      dict lappend groups trunk $inst
    } elseif { [regexp {^partition_clock_(west|east|leg[0-3])_[0-9]+$} $name -> group] } {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

# Offsets of the four pins from their target, corner by corner in
# trim_corners, pins in name order: one flat list.
proc trim_offsets { latencies } {
  global trim_corners
  set offsets {}
  foreach corner $trim_corners {
    set target [expr { [mean_clock_arrival clk $corner] - [dict get $latencies $corner] }]
    set arrivals [partition_pin_arrivals $corner]
    foreach name [lsort [dict keys $arrivals]] {
      lappend offsets [expr { [dict get $arrivals $name] - $target }]
    }
  }
  return $offsets
}

proc format_trim_offsets { offsets } {
  global trim_corners
  set text {}
  foreach corner $trim_corners {
    set values [lrange $offsets 0 3]
    set offsets [lrange $offsets 4 end]
    lappend text "$corner [join [lmap value $values { format %+.1f $value }] { }]"
  }
  return [join $text {; }]
}

proc trim_swap { inst master } {
  replace_cell [get_cells [$inst getName]] $master
}

# One round: each kind of change measured from the present cells, changes
# chosen on those steps, the result measured and kept if nearer.
# Returns the offsets after the round.
proc trim_round { groups latencies start round } {
  global trim_chain_masters trim_branch_masters
  set start_cost [offset_cost $start]

  # One step for each group, present master and new master: {group from to step}
  set moves {}
  dict for {group insts} $groups {
    set targets [expr { $group eq "chain" ? $trim_chain_masters : $trim_branch_masters }]
    set froms [lsort -unique [lmap inst $insts { [$inst getMaster] getName }]]
    foreach from $froms {
      foreach candidate $insts {
        if { [[$candidate getMaster] getName] eq $from } {
          set inst $candidate
          break
        }
      }
      foreach to $targets {
        if { $to eq $from } {
          continue
        }
        trim_swap $inst $to
        set step [lmap new [trim_offsets $latencies] old $start { expr { $new - $old } }]
        trim_swap $inst $from
        lappend moves [list $group $from $to $step]
      }
    }
  }

  # Changes chosen on the measured steps, each cell changed once at most
  set free [dict create]
  dict for {group insts} $groups {
    foreach inst $insts {
      dict lappend free [list $group [[$inst getMaster] getName]] $inst
    }
  }
  set predicted $start
  set plan {}
  for { set count 0 } { $count < 24 } { incr count } {
    set best {}
    set best_cost [expr { [offset_cost $predicted] - 1.0 }]
    foreach move $moves {
      lassign $move group from to step
      if { [llength [dict get $free [list $group $from]]] == 0 } {
        continue
      }
      set cost [offset_cost [lmap offset $predicted change $step { expr { $offset + $change } }]]
      if { $cost < $best_cost } {
        set best $move
        set best_cost $cost
      }
    }
    if { $best == {} } {
      break
    }
    lassign $best group from to step
    set cells [dict get $free [list $group $from]]
    lappend plan [list [lindex $cells 0] $from $to]
    dict set free [list $group $from] [lrange $cells 1 end]
    set predicted [lmap offset $predicted change $step { expr { $offset + $change } }]
  }
  if { $plan == {} } {
    puts "post-route balance, round $round: no change brings the pins nearer their target"
    return $start
  }
  foreach item $plan {
    lassign $item inst from to
    trim_swap $inst $to
  }
  set result [trim_offsets $latencies]
  set result_cost [offset_cost $result]
  puts [format "post-route balance, round %d: %d cells changed, predicted %s (%.0f ps2), measured %s (%.0f ps2)" \
    $round [llength $plan] [format_trim_offsets $predicted] [offset_cost $predicted] \
    [format_trim_offsets $result] $result_cost]
  if { $result_cost >= $start_cost } {
    foreach item $plan {
      lassign $item inst from to
      trim_swap $inst $from
    }
    puts "post-route balance, round $round: every change taken back, the pins were nearer their target without them"
    return $start
  }
  foreach item $plan {
    lassign $item inst from to
    puts "post-route balance, round $round: [$inst getName] $from -> $to"
  }
  incr ::trim_changed [llength $plan]
  return $result
}

# Rounds repeat while a round takes off more than a tenth of what is left.
proc trim_partition_clocks { } {
  global trim_corners
  set latencies [dict create]
  foreach corner $trim_corners {
    dict set latencies $corner [partition_latency $corner]
  }
  set groups [trim_groups]
  foreach group {chain trunk west east leg0 leg1 leg2 leg3} {
    if { ![dict exists $groups $group] } {
      flow_fail "post-route balance: no cell of the branch's $group found"
    }
  }
  set ::trim_changed 0
  set offsets [trim_offsets $latencies]
  set summary [list [format "partition clock pins from their target before the post-route balance: %s (%.0f ps2)" \
    [format_trim_offsets $offsets] [offset_cost $offsets]]]
  puts "post-route balance: [lindex $summary 0]"
  for { set round 1 } { $round <= 3 } { incr round } {
    set before [offset_cost $offsets]
    set offsets [trim_round $groups $latencies $offsets $round]
    if { [offset_cost $offsets] > 0.9 * $before } {
      break
    }
  }
  lappend summary [format "partition clock pins from their target after it, %d cell changes: %s (%.0f ps2)" \
    $::trim_changed [format_trim_offsets $offsets] [offset_cost $offsets]]
  puts "post-route balance: [lindex $summary 1]"
  return $summary
}
