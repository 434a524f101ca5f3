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

    # Chains in the order of their input pins, or of their numbers while
    # the pins are not placed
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
    set ports [lsort -integer -index 1 $ports]

    # Strips
    set placed {}
    foreach inst [dict get $flops $clock] {
      set box [$inst getBBox]
      lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index 1 $placed]
    set count [llength $placed]
    set strips [llength $chains]
    for {set strip 0} {$strip < $strips} {incr strip} {
      lassign [lindex $ports $strip] chain pin_x pin_y
      set members [lrange $placed [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
      set order [scan_order $members $pin_y]
      lappend rows [scan_connect $block $order $input $output $chain $clock]
    }
  }

  # Report
  set file [open $report w]
  puts $file [join {chain clock input output length first last} "\t"]
  foreach row [lsort -integer -index 0 $rows] {
    puts $file [join $row "\t"]
  }
  foreach inst $unscanned {
    puts $file [join [list unscanned [scan_plain_name $inst] [[$inst getModule] getName]] "\t"]
  }
  close $file
  utl::info FLW 902 "Scan: [llength $rows] chains stitched, [llength $unscanned] synchronizer stages left off."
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
