source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/$design/setup.tcl
source flow/$design/clock.tcl
source flow/$design/eco.tcl
source flow/$design/route_eco.tcl
source flow/lib/timing.tcl
source flow/lib/eco.tcl

set corners {ss tt ff}
set modes {func shift}
read_physical_views $macro_lefs

# NAMES
# The parasitics are extracted and read back, so the names that the readers
# cannot find are changed first, as the final stage does: cells and nets
# named after a scan port bit, and nets named like a cell.
proc rename_for_parasitics { } {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if { [regexp {^(scan_(in|out))\[([0-9]+)\]\.(.+)$} [$object getName] -> port - bit rest] } {
      $object rename ${port}_${bit}_$rest
    }
  }
  set cell_names [dict create]
  foreach inst [$block getInsts] {
    dict set cell_names [$inst getName] 1
  }
  foreach net [$block getNets] {
    if { [dict exists $cell_names [$net getName]] } {
      $net rename [$net getName]_net
    }
  }
}

# EXTRACTION
# One extraction serves every corner, as in the final stage. Extraction
# rewrites the wires of the database that it runs on, and the detailed
# router then finds every net broken, so each database is extracted by a
# second run of this stage, which loads it, writes the SPEF and stops.
if { [info exists ::env(ECO_EXTRACTION)] } {
  load_database $::env(ECO_EXTRACTION_SOURCE)
  rename_for_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACTION)
  exit
}

proc extract_database { odb spef } {
  set ::env(ECO_EXTRACTION_SOURCE) $odb
  set ::env(ECO_EXTRACTION) $spef
  if { [catch { exec openroad -no_init -exit -threads $::env(NUM_THREADS) flow/stages/route_eco.tcl \
                  >@ stdout 2>@ stderr } message] } {
    flow_fail "extraction of $odb: $message"
  }
  unset ::env(ECO_EXTRACTION) ::env(ECO_EXTRACTION_SOURCE)
  require_files $spef
}
extract_database $build_dir/5_2_route.odb $build_dir/5_2_route.spef

read_timing_views $corners $macro_views
load_database $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitic_model
set_repair_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
rename_for_parasitics

# PARASITICS
# The SPEF is read once per corner, and the SDC again afterwards, because
# the port budgets count from the mean clock arrival on these wires.
proc read_extracted_parasitics { spef } {
  global corners sdc_file
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_constraints $sdc_file
}

# After the SDC of the other mode is read, sta::worst_slack keeps a value
# from before: on clean-5's partition, read after func, shift gave -4674 ps
# with no endpoint missing, where report_checks gave +5604 ps. Invalidating
# the delays gives it the same +5604 ps.
proc select_mode { mode } {
  global sdc_file
  set ::SIGNOFF_MODE $mode
  read_constraints $sdc_file
  sta::delays_invalid
}

# Worst setup and hold slack and the electrical misses of the mode read
# last, one line each for the report and the log.
proc timing_state { } {
  set state [dict create]
  dict set state setup [sta::worst_slack -max]
  dict set state hold [sta::worst_slack -min]
  dict set state setup_endpoints [sta::endpoint_violation_count max]
  dict set state hold_endpoints [sta::endpoint_violation_count min]
  dict set state slew [sta::max_slew_violation_count]
  dict set state capacitance [sta::max_capacitance_violation_count]
  return $state
}

proc format_state { mode state } {
  return [format "%-5s setup %+.1f ps (%d endpoints), hold %+.1f ps (%d endpoints), slew %d, capacitance %d" \
    $mode [dict get $state setup] [dict get $state setup_endpoints] [dict get $state hold] \
    [dict get $state hold_endpoints] [dict get $state slew] [dict get $state capacitance]]
}

proc state_misses { state } {
  return [expr { [dict get $state setup_endpoints] + [dict get $state hold_endpoints] +
                 [dict get $state slew] + [dict get $state capacitance] }]
}

read_extracted_parasitics $build_dir/5_2_route.spef
set before {}
foreach mode $modes {
  select_mode $mode
  set state [timing_state]
  lappend before [format_state $mode $state]
  puts "before the ECO: [format_state $mode $state]"
}

# CELLS AND NETS BEFORE
proc cell_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc net_pin_counts { } {
  set counts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set counts [$net getName] [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  }
  return $counts
}

set original [cell_masters]
set pin_counts [net_pin_counts]

# REPAIR
# Each mode is repaired on the extracted wires, slew only where it misses
# unless the level keeps a slew margin, and setup where it misses. Where the
# level sets a setup margin, func setup is repaired up to that margin, and
# func hold repair may not take setup below it: in clean-4's top, hold
# repair after the setup step took setup from +46.3 to +2.6 ps. Shift, on
# a 10 ns clock, keeps no setup margin (its worst slack read -4.7 ns here
# until select_mode invalidated the timing; the paths had +5.6 ns). The
# hold margin is the flow's own, and shift-mode hold repair keeps off the nets of
# func paths near failing, as in global routing.
global_route -start_incremental
select_mode func

# A level that balances clocks on the extracted wires (the top's partition
# branch) does so ahead of repair, which then sees the new arrivals.
set clock_balance {}
if { [info procs trim_partition_clocks] ne "" } {
  set clock_balance [trim_partition_clocks]
}
set protected [func_critical_nets 150]
foreach mode $modes {
  select_mode $mode
  set state [timing_state]
  if { [info exists eco_slew_margin] } {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose
  } elseif { [dict get $state slew] + [dict get $state capacitance] > 0 } {
    repair_design -verbose
  }
  set hold_setup_margin {}
  if { [info exists eco_setup_margin] && $mode eq "func" } {
    if { [dict get $state setup] < $eco_setup_margin } {
      repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
    }
    set hold_setup_margin [list -setup_margin $eco_setup_margin]
  } elseif { [dict get $state setup_endpoints] > 0 } {
    repair_timing -setup -repair_tns 100 -verbose
  }
  if { $mode eq "shift" } {
    set_dont_touch $protected
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_margin {*}$hold_repair_options -verbose
  if { $mode eq "shift" } {
    unset_dont_touch $protected
  }
}

# LEFTOVER HOLD
# repair_timing can leave a few endpoints that it finds no move for. Each
# gets the level's delay cell next to its pin, which delays that pin alone.
# insert_buffer appends a number to the names that it is given.
set delay_count 0
foreach mode $modes {
  select_mode $mode
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if { [llength $ends] == 0 } {
      break
    }
    foreach end $ends {
      set pin [$end pin]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        flow_fail "hold miss at port [get_full_name $pin], which takes no delay cell"
      }
      set box [$iterm getBBox]
      set buffer [insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count]
      puts [format "delay cell %s ahead of %s, %s hold slack %.1f ps" [get_full_name $buffer] \
        [get_full_name $pin] $mode [sta::time_sta_ui [$end slack]]]
      incr delay_count
    }
  }
}
select_mode func

# LEGALIZATION
# Only new and resized cells may move: every other placed cell is locked
# for the legalizer and unlocked afterwards. Returns the new and resized
# cells against the masters before.
proc legalize_changed { original } {
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName] } {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# Cells added, resized and removed against the masters before
proc change_counts { original changed } {
  set added 0
  set resized 0
  foreach inst $changed {
    if { [dict exists $original [$inst getName]] } {
      incr resized
    } else {
      incr added
    }
  }
  set removed 0
  set block [ord::get_db_block]
  dict for {name master} $original {
    if { [$block findInst $name] == "NULL" } {
      incr removed
    }
  }
  return [list $added $resized $removed]
}

# ROUTING
# The wires of every net on a new or resized cell, and of every net whose
# pins changed, are taken up, and the global router routes those nets again
# before the detailed router joins them to the rest. Returns the nets
# rerouted, the routing markers, the nets left without wires and the nets
# taken up again after a pin without access.
proc reroute_changed { changed pin_counts report_name } {
  global reports_dir
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set count [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
    if { ![dict exists $pin_counts $name] || [dict get $pin_counts $name] != $count } {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $reports_dir/${report_name}_congestion.rpt

  lassign [route_changed_nets [dict keys $touched] $reports_dir/${report_name}_drc.rpt] markers unrouted access_retries
  return [list [dict size $touched] $markers $unrouted $access_retries]
}

set changed [legalize_changed $original]
lassign [change_counts $original $changed] added resized removed
lassign [reroute_changed $changed $pin_counts route_eco] rerouted markers unrouted access_retries

# CHECK AFTER ROUTING
# Timing that is still missed is reported and left to sign-off. A net left
# without wires makes the database unusable, so the stage then fails and
# writes it under another name.
proc timing_after { } {
  global modes
  set lines {}
  set misses 0
  foreach mode $modes {
    select_mode $mode
    set state [timing_state]
    lappend lines [format_state $mode $state]
    incr misses [state_misses $state]
    puts "after the ECO: [format_state $mode $state]"
  }
  select_mode func
  return [list $lines $misses]
}

write_stage 5_3_eco_unchecked
extract_database $build_dir/5_3_eco_unchecked.odb $build_dir/5_3_eco.spef
read_extracted_parasitics $build_dir/5_3_eco.spef
lassign [timing_after] after misses

# SECOND ROUND
# A level may change the design again on the wires just extracted
# (route_eco_second_round in its route-eco file), for misses that only
# those wires show. It returns the lines for the report, and the cells
# that it changed, whose nets it has rerouted; the database is then
# written, extracted and timed again. It also returns the nets that it
# left without wires. The level's route_eco_report_lines then gives the
# report the figures that it watches on the final wires.
set first_after $after
lassign [route_eco_second_round $original] second_lines second_changed second_unrouted
incr unrouted $second_unrouted
if { [llength $second_changed] > 0 } {
  write_stage 5_3_eco_unchecked
  extract_database $build_dir/5_3_eco_unchecked.odb $build_dir/5_3_eco.spef
  read_extracted_parasitics $build_dir/5_3_eco.spef
  lassign [timing_after] after misses
}
set level_lines [route_eco_report_lines]

report_to_file $reports_dir/route_eco.rpt {
  puts "Routed design before and after the ECO, extracted parasitics, corners [join $corners {, }]"
  puts ""
  puts "Before"
  foreach line $before {
    puts "  $line"
  }
  puts "After"
  foreach line $first_after {
    puts "  $line"
  }
  if { [llength $second_changed] > 0 } {
    puts "After the second round"
    foreach line $after {
      puts "  $line"
    }
  }
  puts ""
  puts [format "cells added %d (%d delay cells), resized %d, removed %d; nets rerouted %d (%d after a pin without access), %d left without wires; routing markers %d; timing misses left %d" \
    $added $delay_count $resized $removed $rerouted $access_retries $unrouted $markers $misses]
  foreach line [concat $clock_balance $second_lines $level_lines] {
    puts $line
  }
}

if { $unrouted > 0 } {
  file rename -force $build_dir/5_3_eco_unchecked.odb $build_dir/5_3_eco_failed.odb
  flow_fail "after the ECO: $unrouted nets without wires (see $reports_dir/route_eco.rpt)"
}
file rename -force $build_dir/5_3_eco_unchecked.odb $build_dir/5_3_eco.odb
