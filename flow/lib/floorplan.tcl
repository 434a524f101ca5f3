proc master_area { master } {
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

# Data, address and control inputs of an SRAM, its clock left out.
proc signal_inputs { master } {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" && [$mterm getName] != "clk" } {
      incr inputs
    }
  }
  return $inputs
}

# HOLD BUFFER ROOM
# Every SRAM input needs about five hold buffers at the fast corner, close
# to its pin. A band beside the pin edge, outside the halo, is held to half
# density during global placement, and its width leaves the other half to
# those buffers. The SRAM views have every pin on the master's west edge.
proc hold_band { inst halo buffers_per_input buffer density } {
  set master [$inst getMaster]
  set edge [microns [$master getHeight]]
  set area [expr { [signal_inputs $master] * $buffers_per_input * [master_area $buffer] }]
  set width [expr { $area / $edge / (1.0 - $density / 100.0) }]
  set site_width 0.054
  set width [expr { ceil($width / $site_width) * $site_width }]

  set box [$inst getBBox]
  if { [$inst getOrient] in {MY R180} } {
    set x0 [expr { [microns [$box xMax]] + $halo }]
    set x1 [expr { $x0 + $width }]
  } else {
    set x1 [expr { [microns [$box xMin]] - $halo }]
    set x0 [expr { $x1 - $width }]
  }
  create_blockage -region [list $x0 [microns [$box yMin]] $x1 [microns [$box yMax]]] -max_density $density
  return [format "%-40s %-3s band %.3f um at x %.3f-%.3f, %.0f%% density" \
    [$inst getName] [$inst getOrient] $width $x0 $x1 $density]
}

proc report_macros { path band_lines } {
  report_to_file $path {
    foreach inst [macro_instances] {
      set box [$inst getBBox]
      puts [format "%-40s %-16s %-3s %9.3f %8.3f %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    puts ""
    puts "Hold buffer bands"
    puts [join $band_lines \n]
  }
}

# Lower left corner that puts an SRAM's M4 pins on the M4 tracks (48 nm
# pitch from the origin) without leaving the core.
proc on_m4_track { y } {
  return [expr { ceil($y / 0.048 - 1e-9) * 0.048 }]
}
