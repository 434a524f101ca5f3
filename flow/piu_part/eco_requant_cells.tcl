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
# Repair removes and adds buffers, so an input net of the requantizer is
# given by the first driver ahead of its buffers: a cell pin or a port.
proc is_buffer { inst } {
  return [regexp {^(BUF|HB[1-4])x} [[$inst getMaster] getName]]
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
    while { $driver != "NULL" && [is_buffer [$driver getInst]] } {
      set source [[[$driver getInst] findITerm A] getNet]
      set net $source
      set driver [$net getFirstOutput]
    }
    if { $driver != "NULL" } {
      dict set inputs $name [list pin [[$driver getInst] getName] [[$driver getMTerm] getName] [$net getName]]
    } elseif { [llength [$net getBTerms]] == 1 } {
      dict set inputs $name [list port [[lindex [$net getBTerms] 0] getName] [$net getName]]
    } else {
      flow_fail "input net $name of u_requant has no driver"
    }
  }
}

set file [open $::env(ECO_CELLS) w]
puts $file [list set requant_cells $cells]
puts $file [list set requant_outside_loads $outside_loads]
puts $file [list set requant_inputs $inputs]
close $file
puts "[llength $cells] cells of u_requant and [llength $outside_loads] loads outside it in $::env(ECO_CELLS)"
