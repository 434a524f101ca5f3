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

# Buffers of the built tree whose output clocks flops directly
proc clock_leaf_buffers { root_net } {
  set leaves {}
  set pending [list $root_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getIoType] != "INPUT" || ![regexp {^(BUF|ICG)} $master] } {
        continue
      }
      set child [[$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]] getNet]
      if { $child == "NULL" } {
        continue
      }
      lappend pending $child
      if { [string match BUF* $master] } {
        foreach load [$child getITerms] {
          if { [[[$load getInst] getMaster] isSequential] } {
            lappend leaves $inst
            break
          }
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

proc build_clock_tree { } {
  global clock_buffers clock_root_buffer
  set detached [detach_sram_clocks]
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
  attach_sram_clocks $detached
  set_propagated_clock [all_clocks]
}
