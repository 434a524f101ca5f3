# CLOCK TREE
# The partition builds its own tree from clk: BUFx12 at the root, BUFx4 to
# BUFx12 below it, clock gates (ICG) left in place as tree nodes. Clock
# wires are estimated on M5 (set_parasitic_model), which is where the tree
# is routed.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# SRAM clock pins
# The tree builder gives the SRAMs a macro tree of their own, clocked well
# ahead of the flops, which costs hundreds of hold buffers. Each SRAM is
# clocked through its wrapper's clock gate, whose clock pin leaves the net
# before the tree is built and gets a leaf buffer of its own afterwards,
# beside the pin, tapped from the tree alone. The gate drives only the
# SRAM's pin, which loads 25 fF, as much as about 40 flops, so it shares no
# leaf. An item is the SRAM, the net and the pin taken off it.
# The gate is the strong SLVT cell: the synthesized ICGx1 drove the pin
# with 191 ps of delay and 404 ps of slew at SS on trial t1's tree, the
# SLVT ICGx4 with 43 ps and 60 ps.
set sram_gate_master ICGx4_ASAP7_75t_SL

proc detach_sram_clocks { } {
  global sram_gate_master
  set detached {}
  foreach inst [instances_of fakeram*] {
    set net [[$inst findITerm clk] getNet]
    if { $net == "NULL" } {
      flow_fail "[$inst getName] has no clock"
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate == "" } {
      flow_fail "[$inst getName] is not clocked through a clock gate"
    }
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    set pin [$gate findITerm CLK]
    set root_net [$pin getNet]
    $pin disconnect
    lappend detached [list $inst $root_net $pin]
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

# PORT REGISTERS
# Sign-off holds the clock arrival at every register on a port path within
# 5% of the period (40 ps at 800 ps) of the mean arrival over all flops, at
# every corner. A port is skipped when its name matches one of the patterns, by
# default every scan port. The partition counts scan_in and scan_out,
# because func holds only the scan enable at 0 and the SI pins of the chain
# ends stay timed from and to those ports. The search can be held to the
# input or the output ports.
proc port_registers { {skipped {scan_*}} {directions {INPUT OUTPUT}} } {
  set registers [dict create]
  set seen [dict create]
  set pending {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name == "clk" || [$bterm getNet] == "NULL" || [$bterm getIoType] ni $directions } {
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
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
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

# PORT REGISTER LEAVES
# The tree builder puts the ungated port registers on one H-tree over the
# whole core and balances only that tree's mean against the gated trees.
# The row write registers at the north edge sit one buffer deeper than the
# mean register and came 54 ps after the mean at SS on global route, and no
# net near them sees the edge early enough for a move between leaves. They
# are taken off that tree and get leaves of their own, at most 12 registers
# in a small area each. A trunk buffer drives each group of nearby leaves,
# and its input is tapped from the net of the tree that brings its
# registers nearest their target at SS and FF.
#
# The target of a register that takes an input and drives no output lies
# before the mean. The input's minimum delay counts from the reference
# register at the mean M, which launches 5% early, and the port register
# captures 5% late on a clock path that shares nothing with it, so a
# register A ps before the mean holds by about 1.05 A - 0.1 M - 20 ps (8 ps
# of hold uncertainty and the -12 ps minimum delay; its port buffer about
# covers its own hold time). Such a register needs no hold delay at
# A = (0.1 M + 20) / 1.05, about 39 ps at FF and 57 ps at SS, and is placed
# that far ahead, but no further than the window less its trunk's
# own spread and an allowance for the change from placement estimates to
# the routed layout. The window binds at SS. The tree's delay is mostly in
# its cells and about doubles from FF to SS, so a trunk that is 30 ps early
# at SS is only about 15 ps early at FF, and the input paths keep some hold
# delay at FF. Every other port register stays at the mean, since an output
# must hold 47 ps past it.
set port_drift 8.0                     ;# ps
set port_hold_need 20.0                ;# ps
set port_corners {ss ff}
set port_tolerance 15.0                ;# ps at SS
set port_radius 25.0                   ;# um
set clock_fanout_limit 16
set clock_slew_limit 55.0              ;# ps at SS, about 49 at TT
set port_leaf_size 12
set port_leaf_span 16.0                ;# um, width plus height
set port_trunk_size 8
set port_trunk_span 60.0               ;# um
set port_tap_radius 80.0               ;# um

# The window is 5% of the func period of the SDC, so that it follows the
# grade's clock.
proc port_window { } {
  return [expr { 0.05 * [get_property [get_clocks clk] period] }]
}

# Groups of at most size items ({object x y}) within the span, split along
# the longer side at the widest gap, or in the middle where no gap is wider
# than half the span.
proc split_by_place { items size span } {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set count [llength $items]
  if { $count == 1 || ($count <= $size && $width + $height <= $span) } {
    return [list $items]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr { $count / 2 }]
  set widest 0
  for { set i 1 } { $i < $count } { incr i } {
    set gap [expr { [lindex $sorted $i $axis] - [lindex $sorted [expr { $i - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set widest_cut $i
    }
  }
  if { $widest > $span / 2 } {
    set cut $widest_cut
  }
  return [concat [split_by_place [lrange $sorted 0 [expr { $cut - 1 }]] $size $span] \
            [split_by_place [lrange $sorted $cut end] $size $span]]
}

proc group_centre { group } {
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr { $x + [lindex $item 1] }]
    set y [expr { $y + [lindex $item 2] }]
  }
  return [list [expr { round($x / [llength $group]) }] [expr { round($y / [llength $group]) }]]
}

proc place_clock_buffer { name master x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Buffers left without a load are taken out, and so up the tree.
proc remove_unloaded_buffers { nets } {
  set block [ord::get_db_block]
  set pending {}
  foreach net $nets {
    lappend pending [$net getName]
  }
  set removed 0
  while { [llength $pending] > 0 } {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] == "INPUT" } {
        incr loads
      }
    }
    set driver [net_driver $net]
    if { $loads > 0 || $driver == "" || ![is_clock_buffer $driver] } {
      continue
    }
    lappend pending [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

proc item_place { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nets of the ungated tree that can feed a trunk, with their drivers' place
proc port_tap_nets { } {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set taps {}
  foreach net [clock_branch_nets $port_net] {
    set driver [net_driver $net]
    if { $driver == "" || ![is_clock_buffer $driver] || [string match clkbuf_port_* [$driver getName]] } {
      continue
    }
    lassign [item_place $driver] x y
    lappend taps [list $net $x $y $driver]
  }
  return $taps
}

proc nearest_tap_net { taps x y } {
  set nearest {}
  foreach tap $taps {
    set distance [expr { abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y) }]
    if { $nearest == {} || $distance < $nearest_distance } {
      set nearest [lindex $tap 0]
      set nearest_distance $distance
    }
  }
  return $nearest
}

proc build_port_leaves { registers early detached } {
  global port_leaf_size port_leaf_span port_trunk_size port_trunk_span
  set block [ord::get_db_block]

  # Ungated port registers, by target
  set items [dict create early {} mean {}]
  set old_nets [dict create]
  foreach name $registers {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if { [llength [[clock_branch_root $net] getBTerms]] == 0 } {
      continue
    }
    lassign [item_place $inst] x y
    dict lappend items [expr { $name in $early ? "early" : "mean" }] [list $iterm $x $y]
    dict set old_nets [$net getName] $net
    $iterm disconnect
  }
  set removed [remove_unloaded_buffers [dict values $old_nets]]

  # Leaves
  set leaves [dict create early {} mean {}]
  set count 0
  dict for {target group_items} $items {
    if { [llength $group_items] == 0 } {
      continue
    }
    foreach group [split_by_place $group_items $port_leaf_size [dbu $port_leaf_span]] {
      lassign [group_centre $group] x y
      set leaf [place_clock_buffer clkbuf_port_leaf_$count BUFx8_ASAP7_75t_R $x $y]
      incr count
      set net [[$leaf findITerm Y] getNet]
      foreach item $group {
        [lindex $item 0] connect $net
      }
      dict lappend leaves $target [list $leaf $x $y]
    }
  }

  # Trunks, and the SRAM leaves, which are tapped alone
  set taps [port_tap_nets]
  set trunks {}
  foreach item $detached {
    lassign $item sram - iterm
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set leaf [place_clock_buffer clkbuf_port_leaf_$count BUFx12_ASAP7_75t_R $x $y]
    incr count
    $iterm connect [[$leaf findITerm Y] getNet]
    [$leaf findITerm A] connect [nearest_tap_net $taps $x $y]
    lappend trunks [list $leaf sram [$sram getName]]
  }
  dict for {target group_leaves} $leaves {
    if { [llength $group_leaves] == 0 } {
      continue
    }
    foreach group [split_by_place $group_leaves $port_trunk_size [dbu $port_trunk_span]] {
      lassign [group_centre $group] x y
      set trunk [place_clock_buffer clkbuf_port_trunk_[llength $trunks] BUFx12_ASAP7_75t_R $x $y]
      set net [[$trunk findITerm Y] getNet]
      foreach item $group {
        [[lindex $item 0] findITerm A] connect $net
      }
      [$trunk findITerm A] connect [nearest_tap_net $taps $x $y]
      lappend trunks [list $trunk $target ""]
    }
  }
  puts [format "port registers: %d taken off the tree (%d early), %d buffers left unloaded and taken out, %d leaves (%d for SRAMs), %d trunks" \
    [expr { [llength [dict get $items early]] + [llength [dict get $items mean]] }] [llength [dict get $items early]] \
    $removed $count [llength $detached] [expr { [llength $trunks] - [llength $detached] }]]
  return $trunks
}

# Arrival of the clock at a pin at each corner, midway between early and
# late, which is how sign-off counts the port window
proc corner_arrivals { pin_name } {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if { ![dict exists $times clk] } {
    flow_fail "$pin_name has no clock arrival"
  }
  return [dict map {corner time} [dict get $times clk] { sta::time_sta_ui $time }]
}

proc corner_means { } {
  global port_corners
  set means [dict create]
  foreach corner $port_corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}

# How far before the mean an early register is placed at a corner: what
# its hold needs, but no further than the window less the given spread of
# its trunk and the drift to the routed layout
proc early_port_lead { mean spread } {
  global port_drift port_hold_need
  set need [expr { (0.1 * $mean + $port_hold_need) / 1.05 }]
  return [expr { max(0.0, min($need, [port_window] - $port_drift - $spread)) }]
}

# Each trunk takes its clock from the net of the ungated tree whose arrival,
# plus the wire to the trunk and the trunk's own delay to its sinks as last
# measured, lands the average of its sinks nearest its target at the worse
# corner. A net takes at most two trunks. A tap that has been tried is
# judged by the errors measured there, so that the choice settles, and each
# trunk ends on its best one. An SRAM leaf is tapped alike, its target
# being the arrival at which the worst hold path into the SRAM, before any
# repair, keeps the hold margin and the drift allowance. That lies 80 ps or
# more before the mean, high in the tree and often far from the SRAM, so
# the SRAM leaf moves beside its tap's driver and drives the long wire to
# its gate itself, and the tap net, whose other sinks would all see that
# wire, takes only a stub.
proc trunk_sink_pins { trunk } {
  set pins {}
  foreach leaf_iterm [[[$trunk findITerm Y] getNet] getITerms] {
    if { [[$leaf_iterm getMTerm] getIoType] != "INPUT" } {
      continue
    }
    foreach iterm [[[[$leaf_iterm getInst] findITerm Y] getNet] getITerms] {
      if { [[$iterm getMTerm] getIoType] == "INPUT" } {
        lappend pins [clock_pin_name $iterm]
      }
    }
  }
  return $pins
}

# The worst hold slack into an SRAM's pins at a corner, before repair
proc sram_hold_slack { name corner } {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set ends [find_timing_paths -path_delay min -to $pins -scenes $corner -group_path_count 1]
  if { [llength $ends] == 0 } {
    flow_fail "no hold path into $name at $corner"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# The cost of a trunk's errors from its target at the worse corner. A
# register at the mean may err either way. An early register must not
# pass its target, which lies as far ahead as the window allows, so an
# error ahead of it costs three times its size. The taps' arrivals lie
# some 30 ps apart at SS, so a trunk may still settle ahead of its target,
# and trim_early_trunks then slows it. An SRAM ahead of its target
# holds with more margin and only gives up setup, of which its inputs have
# hundreds of ps, so that costs a quarter.
proc trunk_cost { target errors } {
  set weight(mean) 1.0
  set weight(early) 3.0
  set weight(sram) 0.25
  set cost 0.0
  foreach error [dict values $errors] {
    set cost [expr { max($cost, $error >= 0.0 ? $error : -$weight($target) * $error) }]
  }
  return $cost
}

proc tap_port_trunks { trunks } {
  global port_tap_radius port_corners hold_margin port_drift
  set sram_hold_goal [expr { $hold_margin + $port_drift }]
  set tried [dict create]
  for { set round 1 } { $round <= 9 } { incr round } {
    estimate_parasitics -placement
    set means [corner_means]
    set taps {}
    foreach tap [port_tap_nets] {
      lappend taps [concat $tap [list [corner_arrivals [[lindex $tap 3] getName]/Y]]]
    }
    set added [dict create]
    foreach item $trunks {
      if { [lindex $item 1] != "sram" } {
        dict incr added [[[[lindex $item 0] findITerm A] getNet] getName]
      }
    }
    set moves 0
    set worst [dict create early 0.0 mean 0.0 sram 0.0]
    set report {}
    foreach item $trunks {
      lassign $item trunk target sram
      if { $target == "sram" } {
        set sinks [list [corner_arrivals $sram/clk]]
      } else {
        set sinks [lmap pin [trunk_sink_pins $trunk] { corner_arrivals $pin }]
      }
      set input [$trunk findITerm A]
      set current [$input getNet]
      set tap [net_driver $current]
      set trunk_arrivals [corner_arrivals [$trunk getName]/A]
      set tap_arrivals [corner_arrivals [$tap getName]/Y]
      lassign [item_place $trunk] tx ty
      lassign [item_place $tap] px py
      set distance [expr { abs($tx - $px) + abs($ty - $py) }]

      # Error of the sinks' average from the target, the wire's delay a um
      # and the trunk's delay to its sinks, at each corner
      set errors [dict create]
      set leads [dict create]
      set rates [dict create]
      set belows [dict create]
      foreach corner $port_corners {
        set mean [dict get $means $corner]
        set offsets [lmap sink $sinks { expr { [dict get $sink $corner] - $mean } }]
        set average [expr { [tcl::mathop::+ {*}$offsets] / [llength $offsets] }]
        set lead 0.0
        if { $target == "early" } {
          set lead [early_port_lead $mean [expr { $average - [tcl::mathfunc::min {*}$offsets] }]]
        } elseif { $target == "sram" } {
          set lead [expr { ($sram_hold_goal - [sram_hold_slack $sram $corner]) / 1.05 - $average }]
        }
        dict set leads $corner $lead
        dict set errors $corner [expr { $average + $lead }]
        foreach offset $offsets {
          dict set worst $target [expr { max([dict get $worst $target], abs($offset + $lead)) }]
        }
        set rate [expr { 0.15 / [dbu 1.0] }]
        if { $distance > [dbu 5.0] } {
          set rate [expr { ([dict get $trunk_arrivals $corner] - [dict get $tap_arrivals $corner]) / $distance }]
        }
        dict set rates $corner [expr { min(max($rate, 0.05 / [dbu 1.0]), 0.5 / [dbu 1.0]) }]
        dict set belows $corner [expr { $mean + $average - [dict get $trunk_arrivals $corner] }]
      }
      dict set tried [$trunk getName] [$current getName] $errors

      set best $current
      set best_error [trunk_cost $target $errors]
      if { $round >= 8 } {
        set taps {}
      }
      foreach candidate $taps {
        lassign $candidate net x y driver arrivals
        set far [expr { abs($tx - $x) + abs($ty - $y) }]
        if { $net == $current || ($target != "sram" && ($far > [dbu $port_tap_radius] || \
             ([dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 2))) } {
          continue
        }
        if { [dict exists $tried [$trunk getName] [$net getName]] } {
          set estimate [trunk_cost $target [dict get $tried [$trunk getName] [$net getName]]]
        } else {
          set estimates [dict create]
          foreach corner $port_corners {
            dict set estimates $corner [expr { [dict get $arrivals $corner] + [dict get $rates $corner] * $far + \
              [dict get $belows $corner] - [dict get $means $corner] + [dict get $leads $corner] }]
          }
          set estimate [trunk_cost $target $estimates]
        }
        if { $estimate < $best_error - 2.0 } {
          set best $net
          set best_error $estimate
        }
      }
      if { $round == 8 } {
        dict for {name measured} [dict get $tried [$trunk getName]] {
          if { $target != "sram" && $name != [$current getName] && [dict exists $added $name] && [dict get $added $name] >= 2 } {
            continue
          }
          if { [trunk_cost $target $measured] < $best_error - 2.0 } {
            set best [[ord::get_db_block] findNet $name]
            set best_error [trunk_cost $target $measured]
          }
        }
      }
      if { $best != $current && $target == "sram" } {
        move_clock_pin $input $best
        $trunk setLocation {*}[[net_driver $best] getLocation]
        incr moves
      } elseif { $best != $current } {
        move_clock_pin $input $best
        dict incr added [$current getName] -1
        dict incr added [$best getName]
        incr moves
      }
      lappend report [format "  %s (%s): %d sinks, average %s from the target, fed from %s" [$trunk getName] $target \
        [llength $sinks] [join [lmap corner $port_corners { format "%+.1f ps at %s" [dict get $errors $corner] $corner }] ", "] \
        [$current getName]]
    }
    puts [format "port trunks, round %d: mean flop clock arrival %s, worst sink %.1f ps from its target (early), %.1f ps (mean), %.1f ps (SRAMs), %d trunks moved" \
      $round [join [lmap corner $port_corners { format "%.1f ps at %s" [dict get $means $corner] $corner }] ", "] \
      [dict get $worst early] [dict get $worst mean] [dict get $worst sram] $moves]
    if { $moves == 0 } {
      puts [join $report \n]
      break
    }
  }
}

# An early trunk whose earliest register lies ahead of the window less
# the drift allowance, at either corner, takes the next weaker clock
# buffer, a step at a time. On the 1.1 partition, with the trunks as
# tapped, 43 row write registers stood outside the window at SS.
proc trim_early_trunks { trunks } {
  global port_drift port_corners clock_buffers
  for { set step 1 } { $step <= 3 } { incr step } {
    estimate_parasitics -placement
    set means [corner_means]
    set slowed 0
    foreach item $trunks {
      lassign $item trunk target
      if { $target != "early" } {
        continue
      }
      set ahead 0.0
      foreach pin [trunk_sink_pins $trunk] {
        set arrivals [corner_arrivals $pin]
        foreach corner $port_corners {
          set ahead [expr { max($ahead, [dict get $means $corner] - [dict get $arrivals $corner]) }]
        }
      }
      set index [lsearch -exact $clock_buffers [[$trunk getMaster] getName]]
      if { $ahead > [port_window] - $port_drift && $index > 0 } {
        $trunk swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr { $index - 1 }]]]
        incr slowed
      }
    }
    puts "early trunks, step $step: $slowed slowed"
    if { $slowed == 0 } {
      break
    }
  }
}

# Port registers on gated branches are moved one by one to a nearby net of
# their own branch whose sink there sees the edge nearest the register's
# target. These figures are late arrivals at SS, as clock_arrival reads
# them, so an early register's lead is taken at SS and scaled by the late
# derate, and it keeps the tolerance inside the window.
proc gated_port_target { name early mean } {
  if { $name ni $early } {
    return $mean
  }
  global port_tolerance
  return [expr { $mean - 1.05 * [early_port_lead [expr { $mean / 1.05 }] $port_tolerance] }]
}

proc balance_gated_port_registers { registers early } {
  global port_tolerance port_radius
  set block [ord::get_db_block]
  for { set round 1 } { $round <= 4 } { incr round } {
    estimate_parasitics -placement
    set mean [lindex [mean_register_clock_arrival] 0]
    set branches [dict create]
    set added [dict create]
    set moves 0
    foreach name $registers {
      set iterm [[$block findInst $name] findITerm CLK]
      set net [$iterm getNet]
      if { [llength [[clock_branch_root $net] getBTerms]] > 0 } {
        continue
      }
      set wanted [gated_port_target $name $early $mean]
      set error [expr { [clock_arrival $name/CLK] - $wanted }]
      if { abs($error) <= $port_tolerance } {
        continue
      }
      set sinks [branch_sinks_of branches $net]
      lassign [[$iterm getInst] getLocation] x y
      set choice [clock_net_near $sinks $x $y $wanted [dbu $port_radius] $net $added flop]
      if { $choice != {} && abs([lindex $choice 1] - $wanted) < abs($error) - 5.0 } {
        move_clock_pin $iterm [lindex $choice 0]
        dict incr added [lindex $choice 0]
        incr moves
      }
    }
    puts "gated port registers, round $round: $moves moved"
    if { $moves == 0 } {
      break
    }
  }

  # A register that no net of its branch brings near enough its target,
  # and that is early, gets a buffer of its own ahead of its clock pin. The
  # buffer is taken out again where it makes the error larger.
  estimate_parasitics -placement
  set mean [lindex [mean_register_clock_arrival] 0]
  set delayed {}
  foreach name $registers {
    set iterm [[$block findInst $name] findITerm CLK]
    set net [$iterm getNet]
    set error [expr { [clock_arrival $name/CLK] - [gated_port_target $name $early $mean] }]
    if { [llength [[clock_branch_root $net] getBTerms]] > 0 || $error >= -$port_tolerance } {
      continue
    }
    lassign [item_place [$iterm getInst]] x y
    set buffer [place_clock_buffer clkbuf_port_delay_[llength $delayed] BUFx4_ASAP7_75t_R $x $y]
    [$buffer findITerm A] connect $net
    move_clock_pin $iterm [[$buffer findITerm Y] getNet]
    lappend delayed [list $name $buffer $net $error]
  }
  estimate_parasitics -placement
  set mean [lindex [mean_register_clock_arrival] 0]
  foreach item $delayed {
    lassign $item name buffer net error
    set new_error [expr { [clock_arrival $name/CLK] - [gated_port_target $name $early $mean] }]
    puts [format "gated port register %s: %+.1f ps from its target, %+.1f behind its own buffer" $name $error $new_error]
    if { abs($new_error) >= abs($error) } {
      set output [[$buffer findITerm Y] getNet]
      move_clock_pin [[$block findInst $name] findITerm CLK] $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
}

# CLOCK PIN SLEW
# Sign-off holds the slew at every flop clock pin to 60 ps at TT. Slew at
# TT reads about 0.89 of SS on this tree, so the flow holds 55 ps at SS. A pin over the flow's tighter limit is moved to a net of its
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
  global clock_buffers clock_root_buffer scan_domains reports_dir
  set block [ord::get_db_block]
  set root_net [[$block findBTerm clk] getNet]
  set detached [detach_sram_clocks]
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
  set_propagated_clock [all_clocks]
  set registers [port_registers {scan_en scan_mode}]
  set outputs [port_registers {scan_en scan_mode} OUTPUT]
  set early {}
  foreach name [port_registers {scan_en scan_mode} INPUT] {
    if { $name ni $outputs } {
      lappend early $name
    }
  }
  set trunks [build_port_leaves $registers $early $detached]
  tap_port_trunks $trunks
  trim_early_trunks $trunks
  balance_gated_port_registers $registers $early
  repair_clock_pin_slew
  estimate_parasitics -placement
  repair_clock_nets
  scan_restitch $scan_domains scan_in scan_out $reports_dir/scan_chains.rpt
}

# HOLD MARGIN
# Hold is repaired to 10 ps beyond the SDC's 8 ps uncertainty, because
# hold inside a block reads a few ps worse flat than alone.
set hold_margin 10
set hold_repair_options {}
