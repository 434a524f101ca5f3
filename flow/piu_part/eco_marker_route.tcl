source flow/lib/setup.tcl
source flow/$design/setup.tcl
source flow/lib/wires.tcl

# The metal ECO's scratch session. It reads the patched DEF, in which only
# the changed nets have no wires, turns every other net into special wiring
# with the same shapes, routes the changed nets on the given layers, and
# writes their wiring as a list of wire codes for the ECO stage to replay.
# The detailed router never moves special wiring, so neighbours and clock
# trunks stay where they are. The conversion is reported to crash on a
# database read from the .odb, so the session starts from the DEF.
set open_def $::env(MARKER_OPEN_DEF)
set wire_file $::env(MARKER_WIRES)
set routed_names $::env(MARKER_NETS)
set bottom_layer $::env(MARKER_BOTTOM_LAYER)
set top_layer $::env(MARKER_TOP_LAYER)
require_files $open_def

read_physical_views $macro_lefs
read_def $open_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

foreach name $routed_names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    flow_fail "net $name to be routed is not in $open_def"
  }
  if { [$net getWire] != "NULL" } {
    flow_fail "net $name to be routed still has wires"
  }
}

# HELD NETS AS SPECIAL WIRING
# Segments and vias come from the wire's paths and the router's patches
# from its codes.
proc hold_as_special { net } {
  global tech
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach item [path_shapes $wire] {
    odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
    incr count
  }

  foreach patch [wire_patches $wire] {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set held_shapes 0
set open_nets {}
foreach net [$block getNets] {
  if { [$net getName] in $routed_names || [$net isSpecial] } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend open_nets [$net getName]
    }
    continue
  }
  incr held_shapes [hold_as_special $net]
  incr held
}
if { [llength $open_nets] > 0 } {
  flow_fail "[llength $open_nets] nets besides the changed ones have no wires: [lrange $open_nets 0 9]"
}
puts "held as special wiring: $held nets, $held_shapes shapes"

# KEEP-OUTS
# Boxes where the stage's region DRC found a new marker that no neighbour's
# reroute can clear: obstructions here, so that the new wires avoid them.
# They are not written back; only the routed nets' wire codes are.
foreach keepout $::env(MARKER_KEEPOUTS) {
  lassign $keepout layer x1 y1 x2 y2
  set tech_layer [$tech findLayer $layer]
  if { $tech_layer == "NULL" } {
    flow_fail "keep-out on unknown layer $layer"
  }
  odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2
}
puts "keep-outs: [llength $::env(MARKER_KEEPOUTS)]"

# ROUTING
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -output_drc $::env(MARKER_DRC) -droute_end_iter 64 -verbose 1

# WIRE CODES
# One line a net: its name and the codes of its wire, in order, so that the
# stage's encoder gives the same shapes and junctions, and the shapes that
# the stage must find after replaying them. The changed nets are
# plain signal nets, so a rule code, which they never carry, fails the
# session like any other code that is not replayed.
set file [open $wire_file w]
foreach name $routed_names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    close $file
    flow_fail "net $name has no wires after routing"
  }
  set codes [wire_codes $wire]
  foreach code $codes {
    if { [lindex $code 0] ni {PATH JUNCTION POINT POINT_EXT TECH_VIA RECT ITERM BTERM} } {
      close $file
      flow_fail "net $name: the router wrote a $code code, which the stage does not replay"
    }
  }
  puts $file [list $name $codes [lsort [wire_shapes $wire]]]
}
close $file
