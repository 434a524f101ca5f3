# WIRE SHAPES
# Shapes of a net's wires as "layer x1 y1 x2 y2" in database units: the
# segments and vias of its paths, each via as one box a layer, and the
# router's patches (RECT codes), which the path iterator skips.
proc via_boxes { via x y } {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
      [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
  }
  return $boxes
}

# The segments and vias of a wire's paths, as "segment LAYER x1 y1 x2 y2"
# and "via VIA x y" with the layer and via objects
proc path_shapes { wire } {
  set items {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend items [concat [list via $via] [$shape getViaXY]]
      } else {
        lappend items [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $items
}

proc wire_shapes { wire } {
  set shapes {}
  foreach item [path_shapes $wire] {
    if { [lindex $item 0] eq "via" } {
      set shapes [concat $shapes [via_boxes {*}[lrange $item 1 end]]]
    } else {
      lappend shapes [concat [list [[lindex $item 1] getName]] [lrange $item 2 end]]
    }
  }
  return [concat $shapes [wire_patches $wire]]
}

# The codes of a wire in order, as lists: PATH layer type, JUNCTION id
# layer type, SHORT, VWIRE, POINT x y, POINT_EXT x y ext, VIA name,
# TECH_VIA name, RECT dx1 dy1 dx2 dy2, ITERM inst pin, BTERM name and RULE.
# The decoder cannot return a patch's offsets to Tcl, so they are read from
# the wire's raw entries, where each patch is a RECT entry (14) followed by
# three operands.
proc wire_codes { wire } {
  set rects {}
  set length [$wire length]
  for { set index 0 } { $index < $length } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend rects [list [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
        [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]]
      incr index 3
    }
  }

  set codes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set code [$decoder next]
    if { $code == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $code == $::odb::dbWireDecoder_PATH } {
      lappend codes [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif { $code == $::odb::dbWireDecoder_JUNCTION } {
      lappend codes [list JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif { $code == $::odb::dbWireDecoder_SHORT } {
      lappend codes [list SHORT [[$decoder getLayer] getName]]
    } elseif { $code == $::odb::dbWireDecoder_VWIRE } {
      lappend codes [list VWIRE [[$decoder getLayer] getName]]
    } elseif { $code == $::odb::dbWireDecoder_POINT } {
      lappend codes [concat POINT [$decoder getPoint]]
    } elseif { $code == $::odb::dbWireDecoder_POINT_EXT } {
      lappend codes [concat POINT_EXT [$decoder getPoint_ext]]
    } elseif { $code == $::odb::dbWireDecoder_TECH_VIA } {
      lappend codes [list TECH_VIA [[$decoder getTechVia] getName]]
    } elseif { $code == $::odb::dbWireDecoder_VIA } {
      lappend codes [list VIA [[$decoder getVia] getName]]
    } elseif { $code == $::odb::dbWireDecoder_RECT } {
      if { [llength $rects] == 0 } {
        flow_fail "wire of [[$wire getNet] getName]: more patches decoded than stored"
      }
      lappend codes [concat RECT [lindex $rects 0]]
      set rects [lrange $rects 1 end]
    } elseif { $code == $::odb::dbWireDecoder_ITERM } {
      set iterm [$decoder getITerm]
      lappend codes [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif { $code == $::odb::dbWireDecoder_BTERM } {
      lappend codes [list BTERM [[$decoder getBTerm] getName]]
    } elseif { $code == $::odb::dbWireDecoder_RULE } {
      lappend codes [list RULE]
    } else {
      flow_fail "wire of [[$wire getNet] getName]: unknown wire code $code"
    }
  }
  if { [llength $rects] > 0 } {
    flow_fail "wire of [[$wire getNet] getName]: [llength $rects] stored patches not decoded"
  }
  return $codes
}

# The router's patches, each on the layer of its path, at the last point
proc wire_patches { wire } {
  set tech [[ord::get_db] getTech]
  set patches {}
  set layer ""
  set x 0
  set y 0
  foreach code [wire_codes $wire] {
    switch -- [lindex $code 0] {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [lindex $code [expr { [lindex $code 0] eq "JUNCTION" ? 2 : 1 }]]
      }
      POINT - POINT_EXT {
        lassign [lrange $code 1 2] x y
      }
      TECH_VIA {
        set layer [[[$tech findVia [lindex $code 1]] getTopLayer] getName]
      }
      VIA {
        set layer [[[[$wire getBlock] findVia [lindex $code 1]] getTopLayer] getName]
      }
      RECT {
        lassign [lrange $code 1 end] dx1 dy1 dx2 dy2
        lappend patches [list $layer [expr { $x + $dx1 }] [expr { $y + $dy1 }] [expr { $x + $dx2 }] [expr { $y + $dy2 }]]
      }
    }
  }
  return $patches
}

proc special_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        set shapes [concat $shapes [via_boxes $via $x $y]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc net_shapes { net } {
  set shapes [special_shapes $net]
  if { [$net getWire] != "NULL" } {
    set shapes [concat $shapes [wire_shapes [$net getWire]]]
  }
  return $shapes
}

# Every net's shapes by layer, each shape tagged with its net, sorted.
proc layer_shapes { block } {
  set layers [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    foreach shape [net_shapes $net] {
      dict lappend layers [lindex $shape 0] [concat [list $name] [lrange $shape 1 end]]
    }
  }
  dict for {layer shapes} $layers {
    dict set layers $layer [lsort $shapes]
  }
  return $layers
}
