# ROUTE-ECO, SECOND ROUND
# The first round repairs on the wires of the routed design, and two of
# clean-5's sign-off misses at the top showed only on the wires that its
# own reroute made:
# - slew 331 ps at part3_row_data[209]_reg/D (limit 320): design repair had
#   buffered new nets that carry no parasitics until they are extracted
#   (EST-0027), and wire10692, a BUFx2, came to drive 35.6 fF;
# - port skew 52.8 ps at SS at core_special_reg (the specification's 5% of
#   the period is 44.4 ps): its leaf came out of detailed routing 53 ps
#   after the mean clock arrival, which no step after routing looked at.
# The second round works on the extracted wires of the first. A port
# register beyond the tolerance below at SS, TT or FF is moved to the net
# of its branch within the radius whose nearest load sees the edge nearest
# the mean, where that net can take a load under the fanout and slew
# limits; design repair follows where slew or capacitance is missed, and
# hold repair where hold is, in each mode. The nets of every changed cell
# and every moved pin are then rerouted.
#
# On clean-5's routed top, core_special_reg's whole leaf (six registers)
# came 52 ps after the mean at SS: the leaf buffer's input hangs on a wire
# buffer 116 um away. Within 60 um of the register no net of its branch
# was earlier; within 100 um, the leaf of its own that the clock stage had
# given core_valid_reg (10.3 ps at that register, 61 um away). A candidate
# is judged by its nearest load's offset plus the wire to the moved
# register, counted at 0.25 ps/um: an RC estimate of such a branch on M5
# (19 ohm/um, about 0.2 fF/um) gives 8 ps for 61 um, about half of that.
set eco_port_tolerance 36.0            ;# ps, at SS, TT or FF
set eco_port_radius 100.0              ;# um
set eco_port_wire_delay 0.25           ;# ps/um, to the moved register
set eco_port_candidate_slew 50.0       ;# ps at the net's loads, before the move
set eco_port_corners {ss tt ff}
set eco_port_bar 44.4                  ;# ps, 5% of the period

proc eco_port_means { } {
  global eco_port_corners
  return [clock_means $eco_port_corners]
}

# Offset from the mean at each corner of eco_port_corners
proc eco_port_offsets { pin_name means } {
  global eco_port_corners
  return [lmap corner $eco_port_corners {
    expr { [corner_clock_arrival $pin_name $corner] - [dict get $means $corner] }
  }]
}

proc worst_offset { offsets } {
  set worst 0.0
  foreach offset $offsets {
    if { abs($offset) > abs($worst) } {
      set worst $offset
    }
  }
  return $worst
}

proc net_worst_clock_slew { net } {
  set worst 0.0
  foreach load [$net getITerms] {
    if { [[$load getMTerm] getIoType] == "INPUT" } {
      set worst [expr { max($worst, [clock_pin_slew [clock_pin_name $load]]) }]
    }
  }
  return $worst
}

# Distance from a register to the nearest load of a net, in um
proc nearest_load_distance { inst net } {
  lassign [item_place $inst] x y
  set nearest {}
  foreach load [$net getITerms] {
    if { [[$load getMTerm] getIoType] == "INPUT" } {
      lassign [item_place [$load getInst]] lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $nearest == {} || $distance < $nearest } {
        set nearest $distance
      }
    }
  }
  return [microns $nearest]
}

# Port registers beyond the tolerance, moved one at a time, the worst
# first. A candidate net is judged by its nearest load, whose arrival the
# extracted wires give, and the wire from there to the register; the moved
# pin's own arrival is known only once its net is extracted again, so that
# estimate must bring the register within the tolerance less 6 ps. Returns
# the report lines and the moved registers.
proc move_late_port_registers { } {
  global eco_port_tolerance eco_port_radius eco_port_candidate_slew eco_port_wire_delay balance_corners
  set block [ord::get_db_block]
  set means [eco_port_means]
  set outside {}
  foreach name [top_port_registers] {
    set offset [worst_offset [eco_port_offsets $name/CLK $means]]
    if { abs($offset) > $eco_port_tolerance } {
      lappend outside [list $name $offset]
    }
  }
  set lines [list [format "port registers beyond %.0f ps of the mean at SS, TT or FF before the second round: %d" \
    $eco_port_tolerance [llength $outside]]]
  set moved {}
  # port_tap_candidates judges at the clock stage's corners (SS and FF)
  set tap_means [dict filter $means script {corner mean} { expr { $corner in $balance_corners } }]
  foreach item [lsort -real -decreasing -index 1 [lmap item $outside { list [lindex $item 0] [expr { abs([lindex $item 1]) }] }]] {
    lassign $item name before
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set home [$iterm getNet]
    set best {}
    set estimates {}
    foreach candidate [port_tap_candidates $inst $home $eco_port_radius $tap_means 0.0] {
      lassign $candidate net offset
      lappend estimates [list $net [expr { $offset + $eco_port_wire_delay * [nearest_load_distance $inst $net] }]]
    }
    foreach candidate [lsort -real -index 1 $estimates] {
      lassign $candidate net offset
      if { $offset > $eco_port_tolerance - 6.0 } {
        break
      }
      set slew [net_worst_clock_slew $net]
      if { $slew <= $eco_port_candidate_slew } {
        set best $net
        break
      }
      lappend lines [format "  %s: %s passed over, its loads at %.1f ps of slew" $name [$net getName] $slew]
    }
    if { $best == {} } {
      lappend lines [format "  %s left at %.1f ps from the mean, no net of its branch within %.0f um brings it nearer" \
        $name $before $eco_port_radius]
      continue
    }
    move_clock_pin $iterm $best
    lappend moved $name
    lappend lines [format "  %s moved from %s to %s, %.1f ps from the mean before, %.1f ps estimated" \
      $name [$home getName] [$best getName] $before $offset]
  }
  return [list $lines $moved]
}

# FAR LOADS OVER THE SLEW LIMIT
# Design repair buffers a long net along its Steiner tree, and a buffer
# that lands over a partition is legalized far from its place. In top trial
# t2 the skid gate u_ingress.u_skid_gate.u_icg stood in the south band
# under part1, 192 um from the scan enable buffer in the centre column that
# drives its SE pin, and kept 376 ps of slew (limit 320 ps) through every
# repair, so sign-off's electrical check failed on that one pin. A load
# still over the limit and more than 60 um from its driver gets a buffer
# halfway along one of the two L-shaped paths from the driver, the first
# whose middle is clear of the partitions.
set far_load_distance 60.0             ;# um
set far_load_buffer BUFx8_ASAP7_75t_R
set far_load_count 0

proc slew_violating_pins { } {
  set pins {}
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc over_partition { x y } {
  foreach inst [instances_of piu_part] {
    set box [$inst getBBox]
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}

proc split_far_slew_loads { } {
  global far_load_distance far_load_buffer far_load_count
  set block [ord::get_db_block]
  set lines {}
  foreach pin_name [slew_violating_pins] {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" || [$inst findITerm $term_name] == "NULL" } {
      continue
    }
    set iterm [$inst findITerm $term_name]
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] == "CLOCK" } {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [item_place [$driver getInst]] x0 y0
    lassign [item_place $inst] x1 y1
    set distance [microns [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]
    if { $distance <= $far_load_distance } {
      continue
    }
    set half [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / 2 }]
    set place {}
    foreach first {x y} {
      if { $first eq "x" } {
        set leg [expr { min($half, abs($x1 - $x0)) }]
        set x [expr { $x0 + ($x1 > $x0 ? $leg : -$leg) }]
        set rest [expr { $half - $leg }]
        set y [expr { $y0 + ($y1 > $y0 ? $rest : -$rest) }]
      } else {
        set leg [expr { min($half, abs($y1 - $y0)) }]
        set y [expr { $y0 + ($y1 > $y0 ? $leg : -$leg) }]
        set rest [expr { $half - $leg }]
        set x [expr { $x0 + ($x1 > $x0 ? $rest : -$rest) }]
      }
      if { ![over_partition $x $y] } {
        set place [list $x $y]
        break
      }
    }
    if { $place == {} } {
      lappend lines [format "  %s left: %.0f um from its driver, both halfway points over a partition" $pin_name $distance]
      continue
    }
    lassign $place x y
    set name far_load_$far_load_count
    incr far_load_count
    insert_buffer -buffer_cell $far_load_buffer -load_pins [list [get_pins $pin_name]] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    lappend lines [format "  %s: buffer %s at (%.1f, %.1f) um, halfway along %.0f um from %s" \
      $pin_name $name [microns $x] [microns $y] $distance [[$driver getInst] getName]]
  }
  return $lines
}

# A repair of the second round that stops on a tool error keeps the
# changes made until then, and the round goes on to legalize and reroute
# them. In the grade's top run g1, repair_timing stopped with RSZ-0074
# (net u_ingress.head_load, which it had just buffered, found routed to 1
# of its 4 pins by the incremental global route), and the stage ended with
# no database. A net that is then left without wires still fails the stage.
proc second_round_repair { lines_name args } {
  upvar $lines_name lines
  if { [catch { {*}$args } message] } {
    puts "second round: [lindex $args 0] stopped: $message"
    lappend lines "second round: [lindex $args 0] stopped: $message"
  }
}

proc route_eco_second_round { original } {
  global modes hold_margin hold_repair_options eco_setup_margin eco_slew_margin
  select_mode func
  set needs 0
  foreach mode $modes {
    select_mode $mode
    set state [timing_state]
    incr needs [state_misses $state]
  }
  select_mode func
  set masters [cell_masters]
  set pin_counts [net_pin_counts]
  global_route -start_incremental
  lassign [move_late_port_registers] lines moved
  incr needs [llength $moved]
  if { $needs == 0 } {
    global_route -end_incremental
    return [list [concat $lines [list "second round: nothing to change"]] {} 0]
  }

  set far_lines [split_far_slew_loads]
  lappend lines "far loads over the slew limit given a buffer halfway: [llength $far_lines]" {*}$far_lines
  foreach mode $modes {
    select_mode $mode
    set state [timing_state]
    if { [dict get $state slew] + [dict get $state capacitance] > 0 } {
      second_round_repair lines repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose
    }
    if { $mode eq "func" && [dict get $state setup_endpoints] > 0 } {
      second_round_repair lines repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
    }
    if { [dict get $state hold_endpoints] > 0 } {
      set setup_margin {}
      if { $mode eq "func" } {
        set setup_margin [list -setup_margin $eco_setup_margin]
      }
      second_round_repair lines repair_timing -hold -hold_margin $hold_margin {*}$setup_margin {*}$hold_repair_options -verbose
    }
  }
  select_mode func

  set changed [legalize_changed $masters]
  lassign [change_counts $masters $changed] added resized removed
  lassign [reroute_changed $changed $pin_counts route_eco_second] rerouted markers unrouted access_retries
  lappend lines [format "second round: %d port registers moved; cells added %d, resized %d, removed %d; nets rerouted %d (%d after a pin without access), %d left without wires; routing markers %d" \
    [llength $moved] $added $resized $removed $rerouted $access_retries $unrouted $markers]
  return [list $lines [concat $moved [lmap inst $changed { $inst getName }]] $unrouted]
}

# The port registers' clock arrivals on the final wires
proc route_eco_report_lines { } {
  global eco_port_corners eco_port_bar
  set means [eco_port_means]
  set registers [top_port_registers]
  set lines {}
  foreach corner $eco_port_corners {
    set worst 0.0
    set worst_name ""
    set over 0
    foreach name $registers {
      set offset [expr { [corner_clock_arrival $name/CLK $corner] - [dict get $means $corner] }]
      if { abs($offset) > abs($worst) } {
        set worst $offset
        set worst_name $name
      }
      if { abs($offset) > $eco_port_bar } {
        incr over
      }
    }
    lappend lines [format "port registers at %s: worst %+.1f ps from the mean at %s, %d of %d beyond %.1f ps" \
      $corner $worst $worst_name $over [llength $registers] $eco_port_bar]
  }
  return $lines
}
