# MACRO LEGALITY
# Inside the core, on the manufacturing grid, with its pins on the tracks of
# their layer (an origin on the 48 nm pitch of M4 or M5, from which every
# macro view here starts its pins), and clear of every other macro.
proc check_macro_placement { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set track_pitch [dbu 0.048]
  set faults {}
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isPlaced] } {
      lappend faults "$name is not placed"
      continue
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      lappend faults "$name is off the manufacturing grid"
    }
    set pin_layers [macro_pin_layers [$inst getMaster]]
    if { "M4" in $pin_layers && $y % $track_pitch != 0 } {
      lappend faults "$name has its pins off the M4 tracks (y [microns $y])"
    }
    if { "M5" in $pin_layers && $x % $track_pitch != 0 } {
      lappend faults "$name has its pins off the M5 tracks (x [microns $x])"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if { [string compare [$a getName] [$b getName]] >= 0 } {
        continue
      }
      if { [box_intersection_area [$a getBBox] [$b getBBox]] > 0 } {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }
  foreach fault $faults {
    puts "FLOW CHECK macro: $fault"
  }
  puts "FLOW CHECK macros: [llength $macros] placed, [llength $faults] faults"
  return [llength $faults]
}

proc macro_pin_layers { master } {
  set layers {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if { $layer ni $layers } {
          lappend layers $layer
        }
      }
    }
  }
  return $layers
}

proc box_intersection_area { a b } {
  set dx [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
  set dy [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
  if { $dx <= 0 || $dy <= 0 } {
    return 0
  }
  return [expr { wide($dx) * $dy }]
}

# SUPPLIES
# Every supply pin on a supply net, and each net one connected grid that
# reaches its block pins. Before detailed placement the standard cells are
# not on rows yet, so only the grid and the macros are traced then.
proc check_supplies { floorplanning } {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type in {POWER GROUND} } {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != $type } {
          puts "FLOW CHECK supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
          incr faults
        }
      }
    }
  }
  set options {}
  if { $floorplanning } {
    lappend options -floorplanning
  }
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set status [catch { check_power_grid -net $net {*}$options } message]
    set output [utl::teeStringEnd]
    if { $status || [regexp {unconnected|Unconnected|not connected} $output] } {
      puts "FLOW CHECK supply: $net grid is not connected: $message"
      incr faults
    }
  }
  puts "FLOW CHECK supplies: $faults faults"
  return $faults
}

# CONSTRAINED ENDPOINTS
# check_setup only warns, so its report is read: any line is a fault.
proc check_constrained { } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set output [string trim [utl::teeStringEnd]]
  set faults [llength [regexp -all -inline -line {^\S.*$} $output]]
  puts "FLOW CHECK constraints: [expr { $faults ? "check_setup reported $faults lines" : "every endpoint constrained" }]"
  return $faults
}
