source flow/handoff/setup.tcl

load_database $source_dir/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

proc pin_edge { box } {
  global die
  if { [$box yMax] == [$die yMax] } {
    return north
  } elseif { [$box yMin] == [$die yMin] } {
    return south
  } elseif { [$box xMin] == [$die xMin] } {
    return west
  } elseif { [$box xMax] == [$die xMax] } {
    return east
  }
  return inside
}

# SIGNAL PINS
# One line a port, edge and group of bits, with the position of the group's
# lowest and highest bit along the edge. A group ends where the next bit
# lies more than 20 um away, so the scan pins beside each partition show
# apart.
set ports [dict create]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] isSpecial] } {
    continue
  }
  set name [$bterm getName]
  set base $name
  set bit -1
  regexp {^(.+)\[([0-9]+)\]$} $name -> base bit
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box]
      if { $edge in {north south} } {
        set position [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      } else {
        set position [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
      set key [list $base $edge]
      dict lappend ports $key [list $bit $position [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
    }
  }
}

proc bit_groups { pins } {
  set groups {}
  set group {}
  foreach pin $pins {
    if { [llength $group] > 0 && abs([lindex $pin 1] - [lindex $group end 1]) > 20.0 } {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group
  return $groups
}

set file [open $handoff_dir/${design}_pins.txt w]
puts $file [format "%s, die %.3f x %.3f um, origin at the south-west corner" $design \
  [microns [$die dx]] [microns [$die dy]]]
puts $file ""
puts $file [format "%-16s %-7s %-9s %-6s %-8s %-20s %s" port dir bits edge layers "lowest bit at (um)" "highest bit at (um)"]
foreach key [lsort -dictionary [dict keys $ports]] {
  lassign $key base edge
  foreach pins [bit_groups [lsort -integer -index 0 [dict get $ports $key]]] {
    set layers [lsort -unique [lmap pin $pins { lindex $pin 2 }]]
    set axis [expr { $edge in {north south} ? "x" : "y" }]
    lassign [lindex $pins 0] low_bit low_position - direction
    lassign [lindex $pins end] high_bit high_position
    if { $low_bit < 0 } {
      set bits "-"
    } elseif { $low_bit == $high_bit } {
      set bits $low_bit
    } else {
      set bits "$high_bit:$low_bit"
    }
    set high [expr { [llength $pins] == 1 ? "" : [format "%s = %.3f" $axis $high_position] }]
    puts $file [format "%-16s %-7s %-9s %-6s %-8s %-20s %s" $base $direction $bits $edge [join $layers ,] \
      [format "%s = %.3f" $axis $low_position] $high]
  }
}

# SUPPLY PINS
puts $file ""
puts $file [format "%-6s %-6s %6s %10s %10s %10s %s" net layer shapes "width" "pitch" "first at" "extent (um)"]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  set shapes [dict create]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] $box
      }
    }
  }
  foreach layer [lsort [dict keys $shapes]] {
    set boxes [dict get $shapes $layer]
    set first [lindex $boxes 0]
    set vertical [expr { [$first getDY] > [$first getDX] }]
    if { $vertical } {
      set starts [lsort -integer -unique [lmap box $boxes { $box xMin }]]
      set width [microns [$first getDX]]
      set extent [format "y %.3f to %.3f" [microns [$first yMin]] [microns [$first yMax]]]
      set axis x
    } else {
      set starts [lsort -integer -unique [lmap box $boxes { $box yMin }]]
      set width [microns [$first getDY]]
      set extent [format "x %.3f to %.3f" [microns [$first xMin]] [microns [$first xMax]]]
      set axis y
    }
    set pitch [expr { [llength $starts] > 1 ? [microns [expr { [lindex $starts 1] - [lindex $starts 0] }]] : 0 }]
    puts $file [format "%-6s %-6s %6d %10.3f %10.3f %10s %s" [$net getName] $layer [llength $boxes] $width $pitch \
      "$axis [format %.3f [microns [lindex $starts 0]]]" $extent]
  }
}
close $file
