source flow/lib/setup.tcl
source flow/$design/setup.tcl

# PATCHED NETLIST
read_physical_views $macro_lefs
load_netlist $::env(ECO_NETLIST)
set block [ord::get_db_block]

# CELLS OF THE REQUANTIZER
# Each cell with its master and the nets on its signal pins, and each pin
# outside the requantizer that reads a net driven inside it.
set cells {}
set outside_loads {}
foreach inst [$block getInsts] {
  if { ![string match u_requant/* [$inst getName]] } {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$net getName]
    if { [[$iterm getMTerm] getIoType] != "OUTPUT" } {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if { ![string match u_requant/* [$load_inst getName]] && [[$load getMTerm] getIoType] == "INPUT" } {
        lappend outside_loads [list [$load_inst getName] [[$load getMTerm] getName] [$net getName]]
      }
    }
    if { [llength [$net getBTerms]] > 0 } {
      flow_fail "[$net getName] of u_requant drives a port, which the ECO does not handle"
    }
  }
  lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
}
if { [llength $cells] == 0 } {
  flow_fail "no cell of u_requant in $::env(ECO_NETLIST)"
}

# SOURCES OF ITS INPUTS
# Repair removes and adds buffers and renames the nets that it splits, and
# outside the requantizer the two syntheses number their gates afresh, so
# an input net is given by its source as the routed design can find it
# again: the names of the nets from the input back through its buffers,
# then its first driver ahead of them. A register or a port is kept by
# name; a gate by its master and the sources of its inputs, to a depth of
# three gates, so that the routed design's equal gate can stand for it
# (in the 1.1 trial t2 the requantizer's reset_n was the output of an
# inverter on reset_n_reg, whose net repair had renamed).
# Each source: {names port NAME}, {names register INSTANCE PIN},
# {names gate MASTER {PIN SOURCE ...}} or {names none}.
proc is_buffer { inst } {
  return [regexp {^(BUF|HB[1-4])x} [[$inst getMaster] getName]]
}

proc is_storage { inst } {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

proc source_of { net depth } {
  set names [list [$net getName]]
  set driver [$net getFirstOutput]
  while { $driver != "NULL" && [is_buffer [$driver getInst]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend names [$net getName]
    set driver [$net getFirstOutput]
  }
  if { $driver == "NULL" } {
    if { [llength [$net getBTerms]] == 1 } {
      return [list $names port [[lindex [$net getBTerms] 0] getName]]
    }
    flow_fail "input net [lindex $names 0] of u_requant has no driver"
  }
  set inst [$driver getInst]
  if { [is_storage $inst] } {
    return [list $names register [$inst getName] [[$driver getMTerm] getName]]
  }
  if { $depth >= 3 } {
    return [list $names none]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { [[$iterm getMTerm] getIoType] != "INPUT" || $input == "NULL" || [$input getSigType] in {POWER GROUND} } {
      continue
    }
    lappend inputs [[$iterm getMTerm] getName] [source_of $input [expr { $depth + 1 }]]
  }
  return [list $names gate [[$inst getMaster] getName] $inputs]
}

set inputs [dict create]
foreach cell $cells {
  foreach {pin name} [lindex $cell 2] {
    set net [$block findNet $name]
    if { [dict exists $inputs $name] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match u_requant/* [[$driver getInst] getName]] } {
      continue
    }
    dict set inputs $name [source_of $net 0]
  }
}

set file [open $::env(ECO_CELLS) w]
puts $file [list set requant_cells $cells]
puts $file [list set requant_outside_loads $outside_loads]
puts $file [list set requant_inputs $inputs]
close $file
puts "[llength $cells] cells of u_requant and [llength $outside_loads] loads outside it in $::env(ECO_CELLS)"
