source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/$design/setup.tcl
source flow/lib/eco.tcl

set corners {ss tt ff}
set start_dir $::env(ECO_START)
read_physical_views $macro_lefs

# PATCHED REQUANTIZER
# A session holds one design, so the cells of u_requant in the patched
# netlist are listed by a session of their own.
set ::env(ECO_CELLS) $build_dir/requant_cells.tcl
file delete $::env(ECO_CELLS)
if { [catch { exec openroad -no_init -exit -threads $::env(NUM_THREADS) flow/piu_part/eco_requant_cells.tcl \
                >@ stdout 2>@ stderr } message] } {
  flow_fail "cells of the patched requantizer: $message"
}
require_files $::env(ECO_CELLS)
source $::env(ECO_CELLS)

# SIGNED-OFF DATABASE
read_timing_views $corners $macro_views
load_database $start_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]
set db [ord::get_db]

proc read_extracted_parasitics { prefix } {
  global corners sdc_file
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  read_constraints $sdc_file
}

# Worst func slack at each corner into the requantizer's registers and out
# of them: setup and hold into, setup and hold out.
proc requant_stage_timing { } {
  global corners
  set rows {}
  foreach corner $corners {
    set row [list $corner]
    foreach {side option pins} [list into -to [get_pins u_requant/*_reg/D] out -from [get_pins u_requant/*_reg/CLK]] {
      foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay $option $pins -scenes $corner -group_path_count 1]
        if { [llength $paths] == 0 } {
          flow_fail "no $delay path $side the requantizer at $corner"
        }
        lappend row [sta::time_sta_ui [[lindex $paths 0] slack]]
      }
    }
    lappend rows $row
  }
  return $rows
}

read_extracted_parasitics $start_dir/6_final
set timing_before [requant_stage_timing]

# CELLS BEFORE
# The count is the partition's placed cells as sign-off gives them: no
# macro, tap or fill.
remove_fillers
set original [dict create]
set partition_cells 0
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if { ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP} } {
    incr partition_cells
  }
}
global_route -start_incremental

# CELL KINDS
# A family is a master without its drive and threshold (NAND2x2_ASAP7_75t_SL
# is NAND2). Buffers and hold cells pass their input on unchanged.
proc cell_family { master_name } {
  if { [regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> family] } {
    return $family
  }
  return $master_name
}

proc is_buffer { master_name } {
  return [expr { [cell_family $master_name] in {BUF HB1 HB2 HB3 HB4} }]
}

proc is_storage { master_name } {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master_name]
}

proc pin_directions { master_name } {
  global db pin_direction_cache
  if { ![info exists pin_direction_cache($master_name)] } {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      flow_fail "no master $master_name"
    }
    set directions [dict create]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        dict set directions [$mterm getName] [$mterm getIoType]
      }
    }
    set pin_direction_cache($master_name) $directions
  }
  return $pin_direction_cache($master_name)
}

proc signal_inputs { inst } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Inputs that can be swapped: the plain letters of an AND, OR or XOR gate
# and of the single inputs of an AND-OR gate (B and C of AO211), and the
# numbered pins of one letter (A1 and A2 of AOI21).
proc pin_groups { family pins } {
  set symmetric [regexp {^(N?AND|N?OR|XN?OR|MAJ|AOI?|OAI?)[0-9]*$} $family]
  set groups [dict create]
  foreach pin $pins {
    if { $symmetric && [regexp {^([A-Z])[0-9]$} $pin -> letter] } {
      dict lappend groups $letter $pin
    } elseif { $symmetric && [regexp {^[A-Z]$} $pin] } {
      dict lappend groups single $pin
    } else {
      dict lappend groups $pin $pin
    }
  }
  return $groups
}

proc input_signature { family roots } {
  set groups [pin_groups $family [dict keys $roots]]
  set signature {}
  foreach key [lsort [dict keys $groups]] {
    set members {}
    foreach pin [dict get $groups $key] {
      lappend members [dict get $roots $pin]
    }
    lappend signature $key [lsort $members]
  }
  return $signature
}

# ROUTED LOGIC
# A net's root is the net ahead of its buffers, so logic that repair
# buffered still matches the netlist.
proc net_root { net } {
  global root_cache
  set start $net
  if { [info exists root_cache($start)] } {
    return $root_cache($start)
  }
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set source [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    if { $source == "NULL" } {
      break
    }
    set net $source
  }
  set root_cache($start) $net
  return $net
}

proc net_aliases { root } {
  global alias_cache
  if { [info exists alias_cache($root)] } {
    return $alias_cache($root)
  }
  set found [list $root]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" && [$output getNet] ni $found } {
            lappend found [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set alias_cache($root) $found
  return $found
}

proc mapped_root { value } {
  if { [string match new:* $value] } {
    return $value
  }
  return [net_root $value]
}

# A routed gate of the same family whose inputs have the same roots, up to
# swaps of like pins, gives its output for the netlist's gate.
proc equal_routed_gate { family roots } {
  if { [dict size $roots] == 0 } {
    return ""
  }
  set signature [input_signature $family $roots]
  set first [lindex [dict values $roots] 0]
  if { [string match new:* $first] } {
    return ""
  }
  foreach alias [net_aliases $first] {
    foreach iterm [$alias getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || [cell_family $master_name] ne $family || [is_storage $master_name] ||
           [string match spare_* [$inst getName]] } {
        continue
      }
      set old_roots [dict create]
      set output ""
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] } {
          if { [$pin getNet] == "NULL" } {
            set old_roots ""
            break
          }
          dict set old_roots [[$pin getMTerm] getName] [net_root [$pin getNet]]
        } elseif { [$pin isOutputSignal] } {
          set output [$pin getNet]
        }
      }
      if { $output ne "" && $output != "NULL" && $old_roots ne "" &&
           [input_signature $family $old_roots] eq $signature } {
        return $output
      }
    }
  }
  return ""
}

# NETLIST TO ROUTED DESIGN
# Each net of the patched requantizer is given a net of the routed design.
# Nets from outside it keep their names, register outputs keep their
# register, and a gate takes an equal routed gate's output. A gate with
# none is new and stands as new:NAME until it is built.
set new_cells [dict create]
set new_driver [dict create]
set new_loads [dict create]
foreach cell $requant_cells {
  lassign $cell name master pins
  dict set new_cells $name [list $master $pins]
  set directions [pin_directions $master]
  foreach {pin net} $pins {
    if { [dict get $directions $pin] == "OUTPUT" } {
      dict set new_driver $net [list $name $pin]
    } else {
      dict lappend new_loads $net $name
    }
  }
}

set netlist_gates 0
dict for {name cell} $new_cells {
  set master [lindex $cell 0]
  if { ![is_storage $master] && ![is_buffer $master] } {
    incr netlist_gates
  }
}

# An input is found from its source as the patched netlist lists it: by
# the name of a net between it and its first driver, since nets from
# outside the requantizer keep the names that the RTL gives them, where the
# routed design still has one; then by its register or port; then, for a
# gate, by an equal routed gate on the sources of its inputs. Generated net
# names (_N_) are not taken, since the two syntheses number their gates and
# nets afresh outside the requantizer (in the 1.1 trial t2, _59318_ drove
# fma_y[9] in the patched netlist and another net in the routed design).
proc routed_source { source } {
  global block
  set names [lindex $source 0]
  set kind [lindex $source 1]
  foreach name $names {
    if { ![regexp {^_[0-9]+_$} $name] && [$block findNet $name] != "NULL" } {
      return [$block findNet $name]
    }
  }
  switch -- $kind {
    register {
      lassign [lrange $source 2 end] name pin
      set inst [$block findInst $name]
      if { $inst != "NULL" && [$inst findITerm $pin] != "NULL" && [[$inst findITerm $pin] getNet] != "NULL" } {
        return [[$inst findITerm $pin] getNet]
      }
    }
    port {
      set bterm [$block findBTerm [lindex $source 2]]
      if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
        return [$bterm getNet]
      }
    }
    gate {
      lassign [lrange $source 2 end] master inputs
      set roots [dict create]
      foreach {pin input} $inputs {
        set routed [routed_source $input]
        if { $routed eq "" } {
          return ""
        }
        dict set roots $pin [net_root $routed]
      }
      set output [equal_routed_gate [cell_family $master] $roots]
      if { $output ne "" } {
        return $output
      }
    }
  }
  return ""
}

proc routed_input { net } {
  global requant_inputs
  if { ![dict exists $requant_inputs $net] } {
    flow_fail "input net $net of the patched requantizer has no listed source"
  }
  set source [dict get $requant_inputs $net]
  set routed [routed_source $source]
  if { $routed eq "" } {
    flow_fail "input net $net of the patched requantizer is not in the routed design (source $source)"
  }
  return $routed
}

set mapping [dict create]
set new_gates {}
proc map_net { net } {
  global mapping new_driver new_cells new_gates block
  if { [dict exists $mapping $net] } {
    return [dict get $mapping $net]
  }
  if { ![dict exists $new_driver $net] } {
    set routed [routed_input $net]
    dict set mapping $net $routed
    return $routed
  }
  lassign [dict get $new_driver $net] cell output
  lassign [dict get $new_cells $cell] master pins
  set directions [pin_directions $master]
  if { [is_storage $master] } {
    set inst [$block findInst $cell]
    if { $inst == "NULL" || [$inst findITerm $output] == "NULL" || [[$inst findITerm $output] getNet] == "NULL" } {
      flow_fail "register output $cell/$output is not in the routed design"
    }
    set routed [[$inst findITerm $output] getNet]
    dict set mapping $net $routed
    return $routed
  }
  if { [llength [lsearch -all [dict values $directions] OUTPUT]] != 1 } {
    flow_fail "$cell ($master) has more than one output"
  }
  set roots [dict create]
  set first_input ""
  foreach {pin input} $pins {
    if { [dict get $directions $pin] != "OUTPUT" } {
      dict set roots $pin [mapped_root [map_net $input]]
      if { $first_input eq "" } {
        set first_input $input
      }
    }
  }
  if { [is_buffer $master] } {
    set value [map_net $first_input]
  } else {
    set value [equal_routed_gate [cell_family $master] $roots]
    if { $value eq "" } {
      set value new:$cell
      lappend new_gates $cell
    }
  }
  dict set mapping $net $value
  return $value
}

# CHANGED PINS
# The pins that read the requantizer's logic: the data and enable pins of
# its registers and clock gate, and the pins outside it that read its
# outputs. A pin is changed where its net's root differs from the root that
# the patched netlist gives it.
set sinks {}
dict for {name cell} $new_cells {
  lassign $cell master pins
  if { ![is_storage $master] } {
    continue
  }
  set directions [pin_directions $master]
  foreach {pin net} $pins {
    if { [dict get $directions $pin] == "INPUT" && $pin ne "CLK" } {
      lappend sinks [list $name $pin $net]
    }
  }
}

# Outside the requantizer, synthesis numbers its gates afresh, so a load's
# name in the patched netlist need not be that of the routed gate (in the
# 1.1 trial t2, _59193_ was an AND3 in one and an INV in the other). The
# output nets keep their names, so each one's loads are read from the
# routed design, through its buffers.
proc routed_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match u_requant* [$inst getName]] } {
      continue
    }
    if { [is_buffer [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [[$output getMTerm] getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          set loads [concat $loads [routed_loads [$output getNet]]]
        }
      }
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

foreach name [lsort -unique [lmap load $requant_outside_loads { lindex $load 2 }]] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    flow_fail "output net $name of u_requant is not in the routed design"
  }
  set loads [routed_loads $net]
  if { [llength $loads] == 0 } {
    flow_fail "output net $name of u_requant has no load in the routed design"
  }
  foreach iterm $loads {
    lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name]
  }
}

set changed {}
foreach sink $sinks {
  lassign $sink name pin net
  set inst [$block findInst $name]
  if { $inst == "NULL" || [$inst findITerm $pin] == "NULL" || [[$inst findITerm $pin] getNet] == "NULL" } {
    flow_fail "pin $name/$pin, which reads the requantizer, is not connected in the routed design"
  }
  set iterm [$inst findITerm $pin]
  set value [map_net $net]
  if { [mapped_root $value] ne [net_root [$iterm getNet]] } {
    lappend changed [list $iterm $value]
  }
}
if { [llength $changed] == 0 } {
  flow_fail "the patched requantizer is equal to the routed one"
}

# PLACES OF NEW GATES
# Each new gate is put at the mean of the routed cells and new gates that it
# connects, found by repeated averaging.
proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

set neighbours [dict create]
set fixed_points [dict create]
foreach cell $new_gates {
  dict set neighbours $cell {}
  dict set fixed_points $cell {}
}
foreach cell $new_gates {
  lassign [dict get $new_cells $cell] master pins
  set directions [pin_directions $master]
  foreach {pin net} $pins {
    if { [dict get $directions $pin] == "OUTPUT" } {
      if { [dict exists $new_loads $net] } {
        foreach load [dict get $new_loads $net] {
          if { $load in $new_gates } {
            dict lappend neighbours $cell $load
          }
        }
      }
      continue
    }
    set value [dict get $mapping $net]
    if { [string match new:* $value] } {
      dict lappend neighbours $cell [string range $value 4 end]
    } elseif { [$value getFirstOutput] != "NULL" } {
      dict lappend fixed_points $cell [inst_centre [[$value getFirstOutput] getInst]]
    }
  }
}
foreach item $changed {
  lassign $item iterm value
  if { [string match new:* $value] } {
    dict lappend fixed_points [string range $value 4 end] [inst_centre [$iterm getInst]]
  }
}

set module_points {}
foreach inst [$block getInsts] {
  if { [string match u_requant/* [$inst getName]] } {
    lappend module_points [inst_centre $inst]
  }
}
proc mean_point { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}
set start_point [mean_point $module_points]
set places [dict create]
foreach cell $new_gates {
  dict set places $cell $start_point
}
for { set round 0 } { $round < 50 } { incr round } {
  foreach cell $new_gates {
    set points [dict get $fixed_points $cell]
    foreach other [dict get $neighbours $cell] {
      lappend points [dict get $places $other]
    }
    if { [llength $points] > 0 } {
      dict set places $cell [mean_point $points]
    }
  }
}

# NETS OF NEW GATES AND REWIRING
# A changed pin behind a chain of buffers that serve it alone is rewired at
# the head of the chain, so that its hold cells stay.
set built_net [dict create]
set number 0
foreach cell $new_gates {
  dict set built_net $cell [odb::dbNet_create $block u_requant/eco_net_$number]
  incr number
}

proc routed_net { value } {
  global built_net
  if { [string match new:* $value] } {
    return [dict get $built_net [string range $value 4 end]]
  }
  return $value
}

set touched [dict create]
set lost_nets {}
set rewired {}
foreach item $changed {
  lassign $item iterm value
  set target $iterm
  while { 1 } {
    set net [$target getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]] ||
         [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 } {
      break
    }
    set target [lindex [signal_inputs [$driver getInst]] 0]
  }
  lappend lost_nets [[$target getNet] getName]
  $target disconnect
  $target connect [routed_net $value]
  dict set touched [[routed_net $value] getName] 1
  lappend rewired "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# FREED GATES
# Gates whose loads are all gone, and the gates that fed only them, are
# freed. Nets that the patched logic reads stay, although their new loads
# are not connected yet.
set kept [dict create]
dict for {net value} $mapping {
  if { ![string match new:* $value] } {
    dict set kept [$value getName] 1
  }
}
set freed [dict create]
set freed_nets {}
set queue $lost_nets
while { [llength $queue] > 0 } {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if { $net == "NULL" || [dict exists $kept [$net getName]] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set live 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && ![dict exists $freed [[$iterm getInst] getName]] } {
      set live 1
    }
  }
  set driver [$net getFirstOutput]
  if { $live || $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if { [is_storage $master_name] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]] ||
       [dict exists $freed [$inst getName]] } {
    continue
  }
  dict set freed [$inst getName] $inst
  lappend freed_nets [$net getName]
  foreach iterm [signal_inputs $inst] {
    if { [$iterm getNet] != "NULL" } {
      lappend queue [[$iterm getNet] getName]
    }
  }
}

# GATES FOR THE NEW LOGIC
# A new gate takes, in this order, the nearest freed gate of its family,
# the nearest unused spare of its family, or a new cell of the patched
# netlist's master. Freed gates and spares are placed already and cost no
# new cell, and a freed gate taken is also one gate less to remove. They
# are taken only within 10 um, because longer wires cost the stage its
# slack: at 25 um it had 17 ps less in placement estimates, and at 5 um the
# ECO needed nearly twice the new cells.
set reuse_radius [dbu 10.0]
set spares {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match spare_* [$inst getName]] || [is_storage $master_name] || [string match TIE* $master_name] } {
    continue
  }
  set unused 1
  foreach iterm [signal_inputs $inst] {
    if { [$iterm getNet] == "NULL" || ![string match spare_tie_net_* [[$iterm getNet] getName]] } {
      set unused 0
    }
  }
  if { $unused } {
    lappend spares $inst
  }
}

proc nearest_gates { candidates } {
  global new_gates new_cells places reuse_radius gate_of taken
  set pairs {}
  foreach cell $new_gates {
    if { [dict exists $gate_of $cell] } {
      continue
    }
    set master [lindex [dict get $new_cells $cell] 0]
    set pins [lsort [dict keys [pin_directions $master]]]
    lassign [dict get $places $cell] x y
    foreach inst $candidates {
      set candidate_master [[$inst getMaster] getName]
      if { [cell_family $candidate_master] ne [cell_family $master] ||
           [lsort [dict keys [pin_directions $candidate_master]]] ne $pins } {
        continue
      }
      lassign [inst_centre $inst] inst_x inst_y
      set distance [expr { hypot($inst_x - $x, $inst_y - $y) }]
      if { $distance <= $reuse_radius } {
        lappend pairs [list $distance $cell $inst]
      }
    }
  }
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance cell inst
    if { ![dict exists $gate_of $cell] && ![dict exists $taken [$inst getName]] } {
      dict set gate_of $cell $inst
      dict set taken [$inst getName] 1
    }
  }
}

set gate_of [dict create]
set taken [dict create]
nearest_gates [dict values $freed]
set reused [dict size $gate_of]
nearest_gates $spares
set used_spares [expr { [dict size $gate_of] - $reused }]

# BUILD
set module [[$block findModInst u_requant] getMaster]
set added {}
set held_nets {}
set number 0
foreach cell $new_gates {
  set master [lindex [dict get $new_cells $cell] 0]
  if { [dict exists $gate_of $cell] } {
    set inst [dict get $gate_of $cell]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$net isDoNotTouch] } {
        $net setDoNotTouch 0
        lappend held_nets $net
      }
      dict set touched [$net getName] 1
      $iterm disconnect
    }
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] u_requant/eco_$number]
    $module addInst $inst
    lassign [dict get $places $cell] x y
    $inst setLocation [expr { round($x) }] [expr { round($y) }]
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set gate_of $cell $inst
  }
  incr number
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

foreach cell $new_gates {
  set inst [dict get $gate_of $cell]
  lassign [dict get $new_cells $cell] master pins
  set directions [pin_directions $master]
  foreach {pin new_net} $pins {
    set iterm [$inst findITerm $pin]
    if { [dict get $directions $pin] == "OUTPUT" } {
      $iterm connect [dict get $built_net $cell]
    } else {
      $iterm connect [routed_net [dict get $mapping $new_net]]
    }
    dict set touched [[$iterm getNet] getName] 1
  }
}

# SWEEP
# Freed gates that no new gate took are removed, and the nets left without
# pins with them.
set removed {}
dict for {name inst} $freed {
  if { ![dict exists $taken $name] } {
    lappend removed [list $name [[$inst getMaster] getName]]
    foreach iterm [signal_inputs $inst] {
      if { [$iterm getNet] != "NULL" } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    odb::dbInst_destroy $inst
  }
}
foreach name [concat $freed_nets $lost_nets [dict keys $touched]] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# SIZES
# A freed gate or spare takes the patched netlist's master where its own
# differs, which counts as resized, and repair may then change the
# threshold or size of the new logic's gates for setup. Every other cell is
# held with dont_touch meanwhile, so the rest of the design keeps the sizes
# of its sign-off.
set eco_gates [dict create]
foreach cell $new_gates {
  set inst [dict get $gate_of $cell]
  set master [$db findMaster [lindex [dict get $new_cells $cell] 0]]
  if { [[$inst getMaster] getName] ne [$master getName] } {
    $inst swapMaster $master
  }
  dict set eco_gates [$inst getName] 1
}

set held [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $eco_gates [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    dict set held [$inst getName] $inst
  }
}
# The stage had 237 ps of setup slack at SS when signed off, and placement
# estimates came within 15 ps of the extracted figures here, so repair aims
# at 150 ps. It only swaps thresholds and sizes up, since pin swaps and new
# buffers rewire pins of held cells, which odb refuses (ODB-0370).
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 150 -repair_tns 100 -sequence "vt_swap,sizeup" -verbose
dict for {name inst} $held {
  $inst setDoNotTouch 0
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $eco_gates $name] || ![dict exists $original $name] } {
    if { ![dict exists $original $name] && $inst ni $added } {
      lappend added $inst
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}

# LEGALIZATION
# Only the new and resized cells may move: every other placed cell is
# locked for the legalizer and unlocked afterwards.
set movable [dict create]
foreach inst $added {
  dict set movable [$inst getName] 1
}
dict for {name before} $original {
  set inst [$block findInst $name]
  if { $inst != "NULL" && [[$inst getMaster] getName] ne [lindex $before 0] } {
    dict set movable $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set resized 0
set moved 0
dict for {name before} $original {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  lassign $before master location
  if { [[$inst getMaster] getName] ne $master } {
    incr resized
  } elseif { [$inst getLocation] ne $location } {
    incr moved
  }
}

# ROUTING
# The wires of every net on a new or rewired pin, and of every net that lost
# a pin, are taken up, and the global router routes those nets again before
# the detailed router joins them to the rest.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental -congestion_report_file $reports_dir/eco_requant_congestion.rpt

# DETAILED ROUTE AND FILL
lassign [route_changed_nets [dict keys $touched] $reports_dir/eco_requant_drc.rpt] markers unrouted access_retries
place_fill

set faults [check_supplies 0]
incr faults [check_macro_placement]

# OUTPUT
# The database, DEF and netlist are written before extraction, which drops
# the router's patches. The database keeps the stage's name only once every
# check has passed.
write_stage 6_final_unchecked
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build_dir/6_final_$corner.spef
}
read_extracted_parasitics $build_dir/6_final
set timing_after [requant_stage_timing]

source flow/lib/timing.tcl
report_timing_corners $reports_dir/final_timing.rpt "Routed design after the requantization ECO, extracted parasitics" $corners

# REPORT
set bar [expr { int(floor(0.02 * $partition_cells)) }]
set total [expr { [llength $added] + [llength $removed] + $resized + $moved }]
set slack_misses 0
foreach before_row $timing_before after_row $timing_after {
  foreach old [lrange $before_row 1 end] new [lrange $after_row 1 end] {
    if { $new < 0 && $new < $old } {
      incr slack_misses
    }
  }
}
proc stage_table { before_rows after_rows } {
  set lines [list [format "%-6s %-24s %-24s %-24s %-24s" corner "setup into" "hold into" "setup out" "hold out"]]
  foreach before $before_rows after $after_rows {
    set fields [list [lindex $before 0]]
    foreach old [lrange $before 1 end] new [lrange $after 1 end] {
      lappend fields [format "%+.1f -> %+.1f" $old $new]
    }
    lappend lines [format "%-6s %-24s %-24s %-24s %-24s" {*}$fields]
  }
  return $lines
}
set stage_lines [stage_table $timing_before $timing_after]

report_to_file $reports_dir/eco_requant.rpt {
  puts "Requantization ECO on $start_dir/6_final.odb"
  puts ""
  puts [format "partition cells before    %d (2%% is %d)" $partition_cells $bar]
  puts [format "added %d, removed %d, resized %d, moved %d: %d in all, %.2f%% of the partition" \
    [llength $added] [llength $removed] $resized $moved $total [expr { 100.0 * $total / $partition_cells }]]
  puts [format "freed gates taken again   %d of %d (rewired in place, counted only where resized)" $reused [dict size $freed]]
  puts [format "spare gates taken         %d of %d unused (rewired in place, counted only where resized)" $used_spares [llength $spares]]
  puts [format "gates of the patched requantizer %d, buffers aside: %d equal to routed gates, %d new" \
    $netlist_gates [expr { $netlist_gates - [llength $new_gates] }] [llength $new_gates]]
  puts ""
  puts "Rewired pins"
  foreach pin $rewired {
    puts "  $pin"
  }
  puts ""
  puts "Added cells"
  foreach inst $added {
    puts "  [$inst getName] [[$inst getMaster] getName]"
  }
  puts "Freed and spare gates taken"
  foreach cell $new_gates {
    set inst [dict get $gate_of $cell]
    if { [dict exists $taken [$inst getName]] } {
      puts "  [$inst getName] [[$inst getMaster] getName]"
    }
  }
  puts "Removed cells"
  foreach item $removed {
    puts "  [join $item { }]"
  }
  puts ""
  puts [format "nets rerouted %d, %d left without wires; routing markers %d; placement and supply faults %d" \
    [dict size $touched] $unrouted $markers $faults]
  puts ""
  puts "Worst func slack of the requantization stage (ps), extracted parasitics"
  foreach line $stage_lines {
    puts $line
  }
}

if { $markers > 0 || $unrouted > 0 || $faults > 0 || $total > $bar || $slack_misses > 0 } {
  file rename -force $build_dir/6_final_unchecked.odb $build_dir/6_final_failed.odb
  flow_fail "requantization ECO: $total changed cells (bar $bar), $markers routing markers, $unrouted nets without wires, $faults faults, $slack_misses negative slacks in the requantization stage (see $reports_dir/eco_requant.rpt)"
}
file rename -force $build_dir/6_final_unchecked.odb $build_dir/6_final.odb
