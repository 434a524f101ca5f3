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
# leaf net whose buffer is nearest, so they sit on the register tree.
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
  set pending [list $root_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getIoType] != "INPUT" || ![string match BUF* $master] } {
        continue
      }
      set child [[$inst findITerm Y] getNet]
      if { $child == "NULL" } {
        continue
      }
      lappend pending $child
      foreach load [$child getITerms] {
        if { [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] } {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

proc attach_sram_clocks { detached } {
  foreach item $detached {
    lassign $item inst root_net
    lassign [$inst getLocation] x y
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
# 5% of the period (44 ps) of their mean, at every corner. Port registers on
# the ungated tree that lie further out than 25 ps are moved to the nearby
# leaf whose output arrival is nearest the mean. Registers behind a clock
# gate stay where they are.
proc port_registers { } {
  set registers [dict create]
  set seen [dict create]
  set pending {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match scan_* [$bterm getName]] || [$bterm getName] == "clk" || [$bterm getNet] == "NULL" } {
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

proc balance_port_registers { root_net } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set registers [port_registers]
  set total 0.0
  foreach name $registers {
    set total [expr { $total + [clock_arrival $name/CLK] }]
  }
  set mean [expr { $total / [llength $registers] }]

  set leaves {}
  foreach leaf [clock_leaf_buffers $root_net] {
    lappend leaves [list $leaf [clock_arrival [$leaf getName]/Y]]
  }
  set leaf_nets [dict create]
  foreach item $leaves {
    dict set leaf_nets [[[lindex $item 0] findITerm Y] getNet] 1
  }

  set moved 0
  set stuck 0
  foreach name $registers {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set arrival [clock_arrival $name/CLK]
    if { abs($arrival - $mean) <= 25.0 } {
      continue
    }
    if { ![dict exists $leaf_nets [$iterm getNet]] } {
      incr stuck
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_error [expr { abs($arrival - $mean) }]
    foreach item $leaves {
      lassign $item leaf leaf_arrival
      lassign [$leaf getLocation] lx ly
      if { abs($lx - $x) + abs($ly - $y) > [dbu 40.0] } {
        continue
      }
      if { abs($leaf_arrival - $mean) < $best_error - 10.0 } {
        set best $leaf
        set best_error [expr { abs($leaf_arrival - $mean) }]
      }
    }
    if { $best != "" } {
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
    } else {
      incr stuck
    }
  }
  puts [format "port registers: %d, mean clock arrival %.1f ps, %d moved to another leaf, %d left out of 25 ps" \
    [llength $registers] $mean $moved $stuck]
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
  balance_port_registers $root_net
  estimate_parasitics -placement
  repair_clock_nets
}

# HOLD MARGIN
# Hold is repaired to 10 ps beyond the SDC's 8 ps uncertainty, because
# hold inside a block reads a few ps worse flat than alone.
set hold_margin 10
set hold_repair_options {}
