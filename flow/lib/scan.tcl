# SYNCHRONIZER STAGES
# Synthesis keeps piu_sync and piu_reset_sync as modules of their own, so
# their flops are found by module and stay off the chains.
proc scan_is_synchronizer {inst} {
  set module [$inst getModule]
  if {$module eq "NULL"} {
    return 0
  }
  return [regexp {^piu_(reset_)?sync(_[0-9]+)?$} [$module getName]]
}

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Deletes the buffers and tie cells that drove a net which has lost its
# last load, walking back towards the source.
proc scan_drop_dangling {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    if {$driver ne "NULL" && ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

# Follows a clock pin back through clock gates and buffers to its port. An
# inverter stops it, because a chain must not mix clock edges.
proc scan_clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "clock net [$net getName] is driven by [$inst getName], a $master"
    }
  }
}

# SCAN FLOPS
# Swaps every DFFHQN for the SDFH of the same drive and flavour, with SE on
# the enable port and SI left open for stitching. Both flops have only QN,
# so the function is unchanged and each chain stage inverts.
proc scan_replace_flops {enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {[llength [$block getModInsts]] == 0} {
    error "the database has no module hierarchy, so synchronizer stages can't be told apart"
  }
  set port [$block findBTerm $enable]
  if {$port eq "NULL"} {
    error "no port $enable"
  }
  set enable_net [$port getNet]

  set swapped 0
  set synchronizers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master]} {
      continue
    }
    if {[scan_is_synchronizer $inst]} {
      incr synchronizers
      continue
    }
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}.scan" NULL 0 [$inst getModule]]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {[$inst isPlaced]} {
      $scan setOrient [$inst getOrient]
      $scan setLocation {*}[$inst getLocation]
      $scan setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  utl::info FLW 901 "Scan: $swapped flops swapped for scan flops, $synchronizers synchronizer stages kept."
  return $swapped
}

# CHAINS
# Stitches the scan flops of each clock into the chains given for it, as
# {clock {index ...} ...}, from INPUT[index] to OUTPUT[index]. The flops of a
# clock are cut into equal strips by x, one strip a chain, in the order of
# the chains' pins. A chain runs up the left half of its strip and down the
# right half, in serpentine bands, so that it starts and ends on the edge of
# its scan pins.
proc scan_stitch {domains input output report} {
  set block [ord::get_db_block]

  # Flops by clock
  set flops {}
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {![$inst isPlaced]} {
        error "[$inst getName] is not placed, so chains can't follow placement"
      }
      if {[[$inst findITerm SE] getNet] eq "NULL"} {
        error "[$inst getName] has no scan enable"
      }
      dict lappend flops [scan_clock_port [$inst findITerm CLK]] $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      if {![scan_is_synchronizer $inst]} {
        error "[$inst getName] ($master) is neither a scan flop nor a synchronizer stage"
      }
      lappend unscanned $inst
    }
  }
  foreach clock [dict keys $flops] {
    if {![dict exists $domains $clock]} {
      error "scan flops on $clock, which has no chain"
    }
  }

  set rows {}
  dict for {clock chains} $domains {
    if {![dict exists $flops $clock] || [llength [dict get $flops $clock]] < [llength $chains]} {
      error "$clock has fewer scan flops than its [llength $chains] chains"
    }

    set ports [scan_port_order $block $chains $input $output]

    # Strips
    set placed [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {scan_place $inst}]]
    set count [llength $placed]
    set strips [llength $chains]
    for {set strip 0} {$strip < $strips} {incr strip} {
      lassign [lindex $ports $strip] chain pin_x pin_y
      set members [lrange $placed [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
      set order [scan_order $members $pin_y]
      lappend rows [scan_connect $block $order $input $output $chain $clock]
    }
  }

  scan_write_report $report $rows
  utl::info FLW 902 "Scan: [llength $rows] chains stitched, [llength $unscanned] synchronizer stages left off."
}

# Chains as {chain x y} in the order of their input pins, or of their
# numbers while the pins are not placed
proc scan_port_order {block chains input output} {
  set ports {}
  foreach chain $chains {
    set port [$block findBTerm "$input\[$chain\]"]
    if {$port eq "NULL" || [$block findBTerm "$output\[$chain\]"] eq "NULL"} {
      error "no port $input\[$chain\] or $output\[$chain\]"
    }
    if {[llength [$port getBPins]] > 0} {
      set box [$port getBBox]
      lappend ports [list $chain [$box xMin] [$box yMin]]
    } else {
      lappend ports [list $chain $chain 0]
    }
  }
  return [lsort -integer -index 1 $ports]
}

proc scan_write_report {report rows} {
  set file [open $report w]
  puts $file [join {chain clock input output length first last} "\t"]
  foreach row [lsort -integer -index 0 $rows] {
    puts $file [join $row "\t"]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && [scan_is_synchronizer $inst]} {
      puts $file [join [list unscanned [scan_plain_name $inst] [[$inst getModule] getName]] "\t"]
    }
  }
  close $file
}

# A flop as {inst x y}, at the centre of its cell
proc scan_place {inst} {
  set box [$inst getBBox]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders the flops of one strip, as {inst x y}, from the end nearest the pin
# edge (at pin_y) around to that edge again.
proc scan_order {members pin_y} {
  set xs [lsort -integer [lmap member $members {lindex $member 1}]]
  set ys [lsort -integer [lmap member $members {lindex $member 2}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set bottom [lindex $ys 0]
  set top [lindex $ys end]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
  set height [expr {max($top - $bottom, 1)}]

  # One band about the size of the area each flop takes
  set band [expr {max(int(sqrt(double($width) * $height / [llength $members])), 1)}]

  set halves {{} {}}
  foreach member $members {
    lassign $member inst x y
    set half [expr {$x >= $middle}]
    if {abs($pin_y - $top) < abs($pin_y - $bottom)} {
      set level [expr {($top - $y) / $band}]
    } else {
      set level [expr {($y - $bottom) / $band}]
    }
    set step [expr {$level % 2 ? -$x : $x}]
    lset halves $half [linsert [lindex $halves $half] end [list $inst $level $step]]
  }
  set outward [lsort -integer -index 1 [lsort -integer -index 2 [lindex $halves 0]]]
  set inward [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 [lindex $halves 1]]]
  return [lmap member [concat $outward $inward] {lindex $member 0}]
}

# The one signal pin of the given direction on a buffer.
proc scan_buffer_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal pin"
}

# A port buffer, that is a buffer whose other side is the port's net alone,
# or NULL.
proc scan_port_buffer {net input} {
  set found "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "NULL"
    }
    if {$found ne "NULL" || ($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])} {
      return "NULL"
    }
    set found $inst
  }
  return $found
}

# Gives a scan port a buffer of its own, inside the core next to the pin, or
# next to the given flop while the pins are not placed. An output port that
# shares its net gets a net of its own, and whatever drove it before is
# taken off.
proc scan_add_port_buffer {block port near} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name "[$port getName].buffer"
  set buffer [odb::dbInst_create $block $master $name]
  set port_net [$port getNet]
  if {[$port getIoType] eq "INPUT"} {
    [scan_buffer_pin $buffer 0] connect $port_net
  } else {
    set shared [expr {[llength [$port_net getBTerms]] > 1}]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        set shared 1
      }
    }
    if {$shared} {
      $port disconnect
      set port_net [odb::dbNet_create $block "$name.port"]
      $port connect $port_net
    }
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]]} {
          foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
              set net [$pin getNet]
              $pin disconnect
              scan_drop_dangling $net
            }
          }
          odb::dbInst_destroy $driver
        }
      }
    }
    [scan_buffer_pin $buffer 1] connect $port_net
  }

  if {[llength [$port getBPins]] > 0} {
    set box [$port getBBox]
  } else {
    set box [$near getBBox]
  }
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Wires one chain and returns its report row. The chain starts after the
# input's port buffer and ends before the output's, and a port without one
# gets one, so that every scan pin is buffered like the functional pins.
proc scan_connect {block order input output chain clock} {
  set in_port [$block findBTerm "$input\[$chain\]"]
  set out_port [$block findBTerm "$output\[$chain\]"]

  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block "$input\[$chain\]"]
  }
  set buffer [scan_port_buffer [$in_port getNet] 1]
  if {$buffer eq "NULL"} {
    set buffer [scan_add_port_buffer $block $in_port [lindex $order 0]]
  }
  set previous [scan_net $block [scan_buffer_pin $buffer 1] "$input\[$chain\].scan"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$inst getName] is already on a chain"
    }
    $si connect $previous
    set previous [scan_net $block [$inst findITerm QN] "[$inst getName].scan_q"]
  }

  if {[$out_port getNet] eq "NULL"} {
    $out_port connect [odb::dbNet_create $block "$output\[$chain\]"]
  }
  set buffer [scan_port_buffer [$out_port getNet] 0]
  if {$buffer eq "NULL"} {
    set buffer [scan_add_port_buffer $block $out_port [lindex $order end]]
  }
  set buffer_input [scan_buffer_pin $buffer 0]
  set old [$buffer_input getNet]
  $buffer_input disconnect
  if {$old ne "NULL"} {
    scan_drop_dangling $old
  }
  $buffer_input connect $previous

  set first [lindex $order 0]
  set last [lindex $order end]
  if {[scan_is_synchronizer $last]} {
    error "chain $chain would end on a synchronizer stage"
  }
  return [list $chain $clock "$input\[$chain\]" "$output\[$chain\]" [llength $order] \
    [scan_plain_name $first] [scan_plain_name $last]]
}

# CHAIN ORDER BY CLOCK LEAF
# A link between two flops of one leaf needs no hold delay, because launch
# and capture share the clock path up to the leaf's own net, and one that
# crosses to another branch needed up to five hold buffers in release 1.0.
# The leaves exist only once the tree is built, so each chain is stitched
# again then. The chains of a clock share out its leaves in strips by x,
# each chain keeping its length, and a chain visits its leaves as
# scan_order visits flops, up the left half of its strip and down the
# right half, and the flops of a leaf from the one nearest the last. Each
# chain keeps its first and last flop, which the clock stage has already
# placed in the port window as port registers.

# The SI pins that a net reaches through buffers
proc scan_next_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* $master]} {
      set next [[scan_buffer_pin $inst 1] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_next_inputs $next]
      }
    }
  }
  return $found
}

proc scan_reaches_port {net name} {
  foreach port [$net getBTerms] {
    if {[$port getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[scan_buffer_pin $inst 1] getNet]
      if {$next ne "NULL" && [scan_reaches_port $next $name]} {
        return 1
      }
    }
  }
  return 0
}

# The flops of a stitched chain, from its input to its output
proc scan_chain_flops {block input output chain} {
  set net [[$block findBTerm "$input\[$chain\]"] getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set next [scan_next_inputs $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $chain forks after [llength $flops] flops, at [$net getName]"
    }
    set inst [[lindex $next 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain ends at [$inst getName], whose QN is open"
    }
  }
  if {[llength $flops] == 0 || ![scan_reaches_port $net "$output\[$chain\]"]} {
    error "chain $chain does not reach $output\[$chain\] after [llength $flops] flops"
  }
  return $flops
}

# The net at the top of a leaf's branch: the one driven by a clock gate or
# the clock port, above buffers alone
proc scan_clock_branch {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Links of the given chains as {same leaf, same branch, other, length um}
proc scan_link_figures {orders} {
  set figures {0 0 0 0.0}
  foreach order $orders {
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      set from_net [[$from findITerm CLK] getNet]
      set to_net [[$to findITerm CLK] getNet]
      if {$from_net eq $to_net} {
        lset figures 0 [expr {[lindex $figures 0] + 1}]
      } elseif {[scan_clock_branch $from_net] eq [scan_clock_branch $to_net]} {
        lset figures 1 [expr {[lindex $figures 1] + 1}]
      } else {
        lset figures 2 [expr {[lindex $figures 2] + 1}]
      }
      lassign [scan_place $from] - x0 y0
      lassign [scan_place $to] - x1 y1
      lset figures 3 [expr {[lindex $figures 3] + [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
  }
  return $figures
}

# Flops ({inst x y}) from the one nearest (x, y), each then to the nearest
# left
proc scan_nearest_order {members x y} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $members $best] inst x y
    lappend order $inst
    set members [lreplace $members $best $best]
  }
  return $order
}

proc scan_restitch {domains input output report} {
  set block [ord::get_db_block]
  set rows {}
  set before {}
  set after {}
  dict for {clock chains} $domains {
    set ports [scan_port_order $block $chains $input $output]

    # Chains as stitched, their ends and lengths
    foreach chain $chains {
      if {[scan_port_buffer [[$block findBTerm "$input\[$chain\]"] getNet] 1] eq "NULL" ||
          [scan_port_buffer [[$block findBTerm "$output\[$chain\]"] getNet] 0] eq "NULL"} {
        error "chain $chain has lost a port buffer"
      }
    }
    set traced [dict create]
    set pinned [dict create]
    set items {}
    foreach chain $chains {
      set flops [scan_chain_flops $block $input $output $chain]
      dict set traced $chain $flops
      dict set pinned [[lindex $flops 0] getName] $chain
      dict set pinned [[lindex $flops end] getName] $chain
      foreach inst $flops {
        lappend items [concat [scan_place $inst] [[[$inst findITerm CLK] getNet] getName]]
      }
    }
    lappend before {*}[dict values $traced]

    # Leaves in order of their centre's x, cut into strips of the chains'
    # lengths in the order of their pins; a leaf that a cut meets is split
    # by x
    set leaves [dict create]
    foreach item $items {
      dict lappend leaves [lindex $item 3] $item
    }
    set centres [dict create]
    dict for {leaf members} $leaves {
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      dict set centres $leaf [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set strip_of [dict create]
    set strip 0
    set filled 0
    foreach centre [lsort -integer -index 1 [dict values $centres]] {
      foreach member [lsort -integer -index 1 [dict get $leaves [lindex $centre 0]]] {
        while {$filled == [llength [dict get $traced [lindex $ports $strip 0]]]} {
          incr strip
          set filled 0
        }
        dict set strip_of [[lindex $member 0] getName] [lindex $ports $strip 0]
        incr filled
      }
    }

    # A chain end that fell in another strip changes place with the flop
    # of its own strip nearest to it that is no end
    dict for {name chain} $pinned {
      set home [dict get $strip_of $name]
      if {$home == $chain} {
        continue
      }
      lassign [scan_place [$block findInst $name]] - x y
      set swap ""
      foreach item $items {
        set other [[lindex $item 0] getName]
        if {[dict get $strip_of $other] != $chain || [dict exists $pinned $other]} {
          continue
        }
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$swap eq "" || $distance < $swap_distance} {
          set swap $other
          set swap_distance $distance
        }
      }
      if {$swap eq ""} {
        error "chain $chain has no flop to give for its end $name"
      }
      dict set strip_of $swap $home
      dict set strip_of $name $chain
    }

    # Order of each chain: its first flop's leaf, its other leaves as
    # scan_order takes them, its last flop's leaf, and its last flop
    set orders [dict create]
    foreach port $ports {
      lassign $port chain pin_x pin_y
      set first [lindex [dict get $traced $chain] 0]
      set last [lindex [dict get $traced $chain] end]
      set members [dict create]
      foreach item $items {
        set inst [lindex $item 0]
        if {[dict get $strip_of [$inst getName]] == $chain && [$inst getName] ni [list [$first getName] [$last getName]]} {
          dict lappend members [lindex $item 3] [lrange $item 0 2]
        }
      }
      set first_leaf [[[$first findITerm CLK] getNet] getName]
      set last_leaf [[[$last findITerm CLK] getNet] getName]
      set visits {}
      set others {}
      foreach leaf [dict keys $members] {
        if {$leaf ni [list $first_leaf $last_leaf]} {
          lappend others [dict get $centres $leaf]
        }
      }
      if {[llength $others] > 0} {
        set visits [scan_order $others $pin_y]
      }
      if {$last_leaf ne $first_leaf} {
        lappend visits $last_leaf
      }
      set visits [linsert $visits 0 $first_leaf]

      lassign [scan_place $first] - x y
      set order [list $first]
      foreach leaf $visits {
        if {![dict exists $members $leaf]} {
          continue
        }
        set part [scan_nearest_order [dict get $members $leaf] $x $y]
        lappend order {*}$part
        lassign [scan_place [lindex $part end]] - x y
      }
      lappend order $last
      dict set orders $chain $order
    }
    lappend after {*}[dict values $orders]

    # Every SI is taken off before the chains are wired again, and the
    # buffers that served only the old links are then taken out
    set old_nets {}
    foreach order [dict values $traced] {
      foreach inst $order {
        set si [$inst findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
      }
    }
    dict for {chain order} $orders {
      lappend rows [scan_connect $block $order $input $output $chain $clock]
    }
    foreach name $old_nets {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        scan_drop_dangling $net
      }
    }
  }

  scan_write_report $report $rows
  foreach figures [list [scan_link_figures $before] [scan_link_figures $after]] word {before after} {
    lassign $figures leaf branch other length
    utl::info FLW 903 [format "Scan links %s: %d on one leaf, %d on one branch, %d across branches, %.0f um" \
      $word $leaf $branch $other $length]
  }
}
