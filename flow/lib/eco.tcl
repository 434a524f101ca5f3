# ROUTING OF CHANGED NETS
# Detailed routing after an ECO, on a database whose changed nets have lost
# their wires. Returns the routing markers, the nets left without wires and
# the nets taken up again after a pin without an access point.
#
# The detailed router checks the non-default rule of the clock tree's root
# nets (double spacing) again on the wires that it routed itself, finds
# hundreds of spacing faults at their pins, and then reroutes their
# neighbours until one of them loses its pin access (DRT-1231). The clock
# nets are not changed by an ECO, so their rules are taken off for this
# routing and put back afterwards. The router can still stop on a pin
# without an access point on a net that was not changed (DRT-1231 at a scan
# enable pin in the route-eco stage's first trial). That net's wires are
# then taken up too and the routing is run again.
proc route_changed_nets { names drc_report } {
  set block [ord::get_db_block]
  set rule_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" } {
      lappend rule_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }

  set retried {}
  while { 1 } {
    utl::teeStringBegin
    set status [catch { detailed_route -output_drc $drc_report -droute_end_iter 64 -save_guide_updates \
                          -verbose 1 } message]
    set output [utl::teeStringEnd]
    if { !$status } {
      break
    }
    if { [llength $retried] >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name] } {
      flow_fail "detailed routing of the ECO: $message"
    }
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr { $split - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst == "NULL" } {
      flow_fail "detailed routing of the ECO: no cell for pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] getNet]
    puts "pin $pin_name has no access point: wires of [$net getName] taken up, routing again"
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend retried [$net getName]
  }
  foreach item $rule_nets {
    lassign $item net rule
    $net setNonDefaultRule $rule
  }

  require_files $drc_report
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file

  set unrouted 0
  foreach name [lsort -unique [concat $names $retried]] {
    set net [$block findNet $name]
    if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
      puts "no wires on rerouted net $name"
      incr unrouted
    }
  }
  return [list $markers $unrouted [llength $retried]]
}

# FILL
# Filler and decap cells of every flavour go in after routing, where they
# touch no wire below M1's rails.
proc place_fill { } {
  global vt_tags
  set fill_masters {}
  foreach vt $vt_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
      lappend fill_masters ${name}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}
