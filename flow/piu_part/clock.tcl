# CLOCK TREE
# The partition builds its own tree from clk: BUFx12 at the root, BUFx4 to
# BUFx12 below it, clock gates (ICG) left in place as tree nodes. Clock
# wires are estimated on M5 (set_parasitic_model), which is where the tree
# is routed.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# SRAM clock pins
# The tree builder gives the SRAMs a macro tree of their own, clocked well
# ahead of the flops, which costs hundreds of hold buffers. Their clock pins
# leave the net before the tree is built and are joined afterwards to the
# leaf net whose buffer is nearest the SRAM's clock pin, so they sit on the
# register tree. The pin is measured, not the SRAM's origin, because the
# row SRAM has its clock pin 46 um above its origin.
proc detach_sram_clocks { } {
  set detached {}
  foreach inst [instances_of fakeram*] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      flow_fail "[$inst getName] has no clock"
    }
    $iterm disconnect
    lappend detached [list $inst $net]
  }
  return $detached
}

# Buffers of the built tree whose output clocks flops directly. The walk
# stops at the clock gates, so an SRAM never lands on a gated branch.
proc clock_leaf_buffers { root_net } {
  set leaves {}
  foreach inst [clock_tree_buffers $root_net] {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if { [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] } {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc attach_sram_clocks { detached } {
  foreach item $detached {
    lassign $item inst root_net
    set pin_box [[$inst findITerm clk] getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_buffers $root_net] {
      lassign [$leaf getLocation] lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best == "" } {
      flow_fail "no leaf of the clock tree for [$inst getName]"
    }
    [$inst findITerm clk] connect [[$best findITerm Y] getNet]
    puts [format "clock of %s joined to leaf %s, %.1f um away" [$inst getName] [$best getName] \
      [microns $best_distance]]
  }
}

# PORT REGISTERS
# Sign-off holds the clock arrival at every register on a port path within
# 5% of the period (44 ps) of the mean arrival over all flops, at every
# corner. A port is skipped when its name matches one of the patterns, by
# default every scan port. The partition counts scan_in and scan_out,
# because func holds only the scan enable at 0 and the SI pins of the chain
# ends stay timed from and to those ports.
proc port_registers { {skipped {scan_*}} } {
  set registers [dict create]
  set seen [dict create]
  set pending {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name == "clk" || [$bterm getNet] == "NULL" } {
      continue
    }
    set skip 0
    foreach pattern $skipped {
      if { [string match $pattern $name] } {
        set skip 1
      }
    }
    if { $skip } {
      continue
    }
    lappend pending [list [$bterm getNet] [$bterm getIoType]]
  }
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net direction
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getId]] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_type [[$iterm getMTerm] getIoType]
      if { ($direction == "INPUT" && $pin_type != "INPUT") || ($direction == "OUTPUT" && $pin_type != "OUTPUT") } {
        continue
      }
      if { [regexp {^(SDF|DFF)} [$master getName]] } {
        dict set registers [$inst getName] 1
        continue
      }
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        continue
      }
      set next_type [expr { $direction == "INPUT" ? "OUTPUT" : "INPUT" }]
      foreach other [$inst getITerms] {
        if { [[$other getMTerm] getIoType] == $next_type && [$other getNet] != "NULL" } {
          lappend pending [list [$other getNet] $direction]
        }
      }
    }
  }
  return [dict keys $registers]
}

proc clock_arrival { pin_name } {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if { $arrival == "" || ![string is double $arrival] } {
    flow_fail "$pin_name has no clock arrival"
  }
  return $arrival
}

# CLOCK BRANCHES
# A branch is the part of the tree that one clock gate output, or the clock
# port, drives through clock buffers alone. A register or a buffer can take
# its clock from any net of its own branch without a change of function.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_clock_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc drives_clock_buffer { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" && [is_clock_buffer [$iterm getInst]] } {
      return 1
    }
  }
  return 0
}

proc clock_branch_root { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "" || ![is_clock_buffer $driver] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_branch_nets { root } {
  set nets [list $root]
  foreach inst [clock_tree_buffers $root] {
    lappend nets [[$inst findITerm Y] getNet]
  }
  return $nets
}

proc clock_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_pin_slew { pin_name } {
  set pin [get_pins $pin_name]
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

# Nets of a branch that can take another load, each with its sinks (pin,
# place, arrival, slew) and the number of buffers among them. The nets that
# the port or a clock gate drives are left out: nothing may join the clock
# ahead of the root buffer, and an ICGx1 slows its whole branch for every
# load added to it.
proc clock_branch_sinks { root } {
  set sinks [dict create]
  foreach net [clock_branch_nets $root] {
    set driver [net_driver $net]
    if { $driver == "" || ![is_clock_buffer $driver] } {
      continue
    }
    set items {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      if { [is_clock_buffer [$iterm getInst]] } {
        incr buffers
      }
      set name [clock_pin_name $iterm]
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $iterm $x $y [clock_arrival $name] [clock_pin_slew $name]]
    }
    dict set sinks $net [list $buffers $items]
  }
  return $sinks
}

proc branch_sinks_of { branches_name net } {
  upvar 1 $branches_name branches
  set root [clock_branch_root $net]
  if { ![dict exists $branches $root] } {
    dict set branches $root [clock_branch_sinks $root]
  }
  return [dict get $branches $root]
}

# The net of a branch whose sink nearest to (x, y), within the radius, has
# the arrival nearest the wanted one. A leaf net (one that drives no
# buffer) takes a flop while it has room and a slew under the limit, and at
# most two in one pass. A net higher up takes a flop only while it clocks
# fewer than four, so that the subtree below it keeps its timing, and a
# buffer (kind "buffer") only where it drives buffers already. Returns the
# net and the arrival there, or nothing.
proc clock_net_near { sinks x y wanted radius exclude added kind } {
  global clock_fanout_limit clock_slew_limit
  set best {}
  set best_error 0
  dict for {net record} $sinks {
    lassign $record buffers items
    if { $net == $exclude || [llength $items] >= $clock_fanout_limit } {
      continue
    }
    set count [expr { [dict exists $added $net] ? [dict get $added $net] : 0 }]
    if { $kind == "buffer" } {
      if { $buffers == 0 || $count >= 1 } {
        continue
      }
    } elseif { $buffers == 0 } {
      if { $count >= 2 } {
        continue
      }
    } elseif { [llength $items] - $buffers + $count >= 4 } {
      continue
    }
    set nearest {}
    set nearest_distance 0
    set worst_slew 0
    foreach item $items {
      lassign $item iterm sx sy arrival slew
      set worst_slew [expr { max($worst_slew, $slew) }]
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $distance <= $radius && ($nearest == {} || $distance < $nearest_distance) } {
        set nearest $arrival
        set nearest_distance $distance
      }
    }
    if { $nearest == {} || $worst_slew > $clock_slew_limit - 10.0 } {
      continue
    }
    set error [expr { abs($nearest - $wanted) }]
    if { $best == {} || $error < $best_error } {
      set best [list $net $nearest]
      set best_error $error
    }
  }
  return $best
}

proc move_clock_pin { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# ROOT DELAY
# The tree builder puts a chain of buffers at the root of the ungated
# register tree to balance it against the gated branches by its own
# estimate, and that leaves the ungated flops about 20 ps after the mean of
# all flops. Buffers of that chain are taken out while the port registers
# on the ungated tree lie on average later than the mean by more than half
# the delay of one. The first buffer of the chain stays, because it takes
# the slow edge from the port and so delays far more than the others.
proc trim_root_delay { registers } {
  set block [ord::get_db_block]
  for { set removed 0 } { $removed < 4 } { incr removed } {
    estimate_parasitics -placement
    set mean [lindex [mean_register_clock_arrival] 0]
    set total 0.0
    set count 0
    set chain {}
    foreach name $registers {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      if { [llength [[clock_branch_root $net] getBTerms]] == 0 } {
        continue
      }
      set total [expr { $total + [clock_arrival $name/CLK] - $mean }]
      incr count
      if { $chain == {} } {
        set chain [root_buffer_chain $net]
      }
    }
    if { $count == 0 || [llength $chain] < 3 } {
      break
    }
    set offset [expr { $total / $count }]
    set buffer [lindex $chain 1]
    set delay [expr { [clock_arrival [$buffer getName]/Y] - [clock_arrival [$buffer getName]/A] }]
    puts [format "ungated port registers: %d, %+.1f ps from the mean on average, root chain of %d buffers, %.1f ps each" \
      $count $offset [llength $chain] $delay]
    if { $offset <= $delay / 2.0 } {
      break
    }
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if { [[$iterm getMTerm] getIoType] == "INPUT" } {
        move_clock_pin $iterm $input_net
      }
    }
    puts "root delay buffer [$buffer getName] taken out"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
}

# Buffers from the clock port down to the first that drives more than one
# load, on the path to the given net
proc root_buffer_chain { net } {
  set path {}
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "" || ![is_clock_buffer $driver] } {
      break
    }
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  set chain {}
  foreach buffer $path {
    lappend chain $buffer
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if { [[$iterm getMTerm] getIoType] == "INPUT" } {
        incr loads
      }
    }
    if { $loads > 1 } {
      break
    }
  }
  return $chain
}

# BALANCING
# The tree builder leaves the ungated leaves after the mean of all flops
# (by about 20 ps on route-2's placement), and the leaves near the metadata
# SRAM and the result port up to 100 ps after it. Each round first takes a leaf whose port registers lie
# on average beyond the tolerance from the mean, and gives its buffer the
# clock from a net higher up in its own branch, nearby, that brings them
# nearest the mean. Port registers still beyond the tolerance are then moved
# one by one to a nearby net of their own branch whose sink there sees the
# edge nearest the mean, provided that it lies within the limit. Every move
# changes the loads, so the arrivals are measured again after each round.
set port_tolerance 15.0                ;# ps at SS, late
set port_limit 30.0                    ;# ps at SS, late
set port_radius 25.0                   ;# um
set clock_fanout_limit 16
set clock_slew_limit 75.0              ;# ps at SS, about 50 at TT

proc balance_port_registers { registers } {
  global port_tolerance port_limit port_radius
  set block [ord::get_db_block]
  for { set round 1 } { $round <= 8 } { incr round } {
    estimate_parasitics -placement
    set mean [lindex [mean_register_clock_arrival] 0]
    set errors [dict create]
    set leaves [dict create]
    set worst 0.0
    set off 0
    foreach name $registers {
      set iterm [[$block findInst $name] findITerm CLK]
      set error [expr { [clock_arrival $name/CLK] - $mean }]
      dict set errors $name $error
      dict lappend leaves [$iterm getNet] $error
      if { abs($error) > abs($worst) } {
        set worst $error
      }
      if { abs($error) > $port_tolerance } {
        incr off
      }
    }

    # Leaves
    set branches [dict create]
    set added [dict create]
    set shifted [dict create]
    set leaf_moves 0
    dict for {net leaf_errors} $leaves {
      set driver [net_driver $net]
      if { $driver == "" || ![is_clock_buffer $driver] || [drives_clock_buffer $net] } {
        continue
      }
      set leaf_error [expr { [tcl::mathop::+ {*}$leaf_errors] / [llength $leaf_errors] }]
      if { abs($leaf_error) <= $port_tolerance } {
        continue
      }
      set input [$driver findITerm A]
      set sinks [branch_sinks_of branches [$input getNet]]
      lassign [$driver getLocation] x y
      set input_arrival [clock_arrival [$driver getName]/A]
      set choice [clock_net_near $sinks $x $y [expr { $input_arrival - $leaf_error }] [dbu $port_radius] \
        [$input getNet] $added buffer]
      if { $choice == {} } {
        continue
      }
      set shift [expr { [lindex $choice 1] - $input_arrival }]
      set new_error [expr { $leaf_error + $shift }]
      set spread_ok 1
      foreach error $leaf_errors {
        if { abs($error + $shift) > $port_limit } {
          set spread_ok 0
        }
      }
      if { $spread_ok && abs($new_error) < abs($leaf_error) - 5.0 } {
        move_clock_pin $input [lindex $choice 0]
        dict incr added [lindex $choice 0]
        dict set shifted $net 1
        incr leaf_moves
      }
    }

    # Single registers
    set moves 0
    foreach name $registers {
      set error [dict get $errors $name]
      set iterm [[$block findInst $name] findITerm CLK]
      set net [$iterm getNet]
      if { abs($error) <= $port_tolerance || [dict exists $shifted $net] } {
        continue
      }
      set sinks [branch_sinks_of branches $net]
      lassign [[$iterm getInst] getLocation] x y
      set choice [clock_net_near $sinks $x $y $mean [dbu $port_radius] $net $added flop]
      if { $choice == {} } {
        continue
      }
      set new_error [expr { [lindex $choice 1] - $mean }]
      if { abs($new_error) <= $port_limit && abs($new_error) < abs($error) - 5.0 } {
        move_clock_pin $iterm [lindex $choice 0]
        dict incr added [lindex $choice 0]
        incr moves
      }
    }
    puts [format "port registers, round %d: %d, mean flop clock arrival %.1f ps, worst %+.1f ps, %d beyond %.0f ps, %d leaves and %d registers moved" \
      $round [llength $registers] $mean $worst $off $port_tolerance $leaf_moves $moves]
    if { $leaf_moves + $moves == 0 } {
      break
    }
  }
}

# CLOCK PIN SLEW
# Sign-off holds the slew at every flop clock pin to 60 ps at TT, about
# 88 ps at SS. A pin over the flow's tighter limit is moved to a net of its
# own branch nearby whose sinks are under the limit and see the edge within
# the tolerance of its own arrival. A spare flop, which drives nothing, may
# take any arrival and looks twice as far, since the tree builder leaves
# some of them alone at the end of a long net high up in the tree. Where no
# such net is found, the driver is sized up one step.
proc drives_nothing { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getIoType] != "OUTPUT" || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0 } {
      return 0
    }
  }
  return 1
}

proc repair_clock_pin_slew { } {
  global clock_slew_limit clock_buffers port_tolerance port_radius
  for { set round 1 } { $round <= 4 } { incr round } {
    estimate_parasitics -placement
    set over {}
    set worst 0.0
    foreach pin [get_pins -hierarchical */CLK] {
      if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
        continue
      }
      set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      set worst [expr { max($worst, $slew) }]
      if { $slew > $clock_slew_limit } {
        lappend over [sta::sta_to_db_pin $pin]
      }
    }
    puts [format "clock pin slew, round %d: worst %.1f ps at SS, %d pins over %.0f ps" \
      $round $worst [llength $over] $clock_slew_limit]
    if { [llength $over] == 0 } {
      break
    }
    set branches [dict create]
    set added [dict create]
    set sized [dict create]
    set moved 0
    foreach iterm $over {
      set net [$iterm getNet]
      set sinks [branch_sinks_of branches $net]
      lassign [[$iterm getInst] getLocation] x y
      set arrival [clock_arrival [clock_pin_name $iterm]]
      set spare [drives_nothing [$iterm getInst]]
      set radius [expr { $spare ? 2.0 * $port_radius : $port_radius }]
      set choice [clock_net_near $sinks $x $y $arrival [dbu $radius] $net $added flop]
      if { $choice != {} && ($spare || abs([lindex $choice 1] - $arrival) <= $port_tolerance) } {
        move_clock_pin $iterm [lindex $choice 0]
        dict incr added [lindex $choice 0]
        incr moved
        continue
      }
      set driver [net_driver $net]
      if { $driver == "" || [dict exists $sized [$driver getName]] } {
        continue
      }
      set step [lsearch -exact $clock_buffers [[$driver getMaster] getName]]
      if { $step >= 0 && $step < [llength $clock_buffers] - 1 } {
        $driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr { $step + 1 }]]]
        dict set sized [$driver getName] 1
      }
    }
    puts "clock pin slew, round $round: $moved pins moved, [dict size $sized] drivers sized up"
  }
}

proc build_clock_tree { } {
  global clock_buffers clock_root_buffer
  set block [ord::get_db_block]
  set root_net [[$block findBTerm clk] getNet]
  set detached [detach_sram_clocks]
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
  attach_sram_clocks $detached
  set_propagated_clock [all_clocks]
  set registers [port_registers {scan_en scan_mode}]
  trim_root_delay $registers
  balance_port_registers $registers
  repair_clock_pin_slew
  estimate_parasitics -placement
  repair_clock_nets
}

# HOLD MARGIN
# Hold is repaired to 10 ps beyond the SDC's 8 ps uncertainty, because
# hold inside a block reads a few ps worse flat than alone.
set hold_margin 10
set hold_repair_options {}
