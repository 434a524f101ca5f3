# SPARE CELLS
# About 0.5% of the cells, in clusters of gates and one flop around a tie
# cell that holds their inputs low. Half the clusters sit beside the
# requantizer, where the rounding change will land, and the rest are spread
# over the core. They are created after global placement and legalized with
# the rest. The flops are scan flops off every chain, on the core clock so
# that the tree reaches them, and stay free of dont_touch, which the tree
# builder refuses.
set spare_anchor_pattern {*u_requant/*}
set spare_share 0.005
set spare_cluster {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}

proc spare_cluster_at { index x y } {
  global spare_cluster
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie [odb::dbInst_create $block $tie_master spare_tie_$index]
  set tie_net [odb::dbNet_create $block spare_tie_net_$index]
  foreach mterm [$tie_master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      [$tie findITerm [$mterm getName]] connect $tie_net
    }
  }
  set cells [list $tie]
  set number 0
  foreach master_name $spare_cluster {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${index}_$number]
    incr number
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] != "INPUT" } {
        continue
      }
      if { [$mterm getSigType] == "CLOCK" } {
        [$inst findITerm [$mterm getName]] connect [[$block findBTerm clk] getNet]
      } elseif { [$mterm getSigType] == "SIGNAL" } {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  return [llength $cells]
}

proc place_spare_cells { } {
  global spare_anchor_pattern spare_share spare_cluster reports_dir
  set block [ord::get_db_block]
  set anchor {}
  set logic_count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isCore] } {
      incr logic_count
      if { [string match $spare_anchor_pattern [$inst getName]] } {
        lappend anchor $inst
      }
    }
  }
  if { [llength $anchor] == 0 } {
    flow_fail "no instance matches $spare_anchor_pattern for the spare cells"
  }

  # Centre of the requantizer after global placement
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $anchor {
    lassign [$inst getLocation] x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  set scale [expr { double([llength $anchor] * [$block getDbUnitsPerMicron]) }]
  set anchor_x [expr { $x_sum / $scale }]
  set anchor_y [expr { $y_sum / $scale }]

  set cluster_size [expr { [llength $spare_cluster] + 1 }]
  set clusters [expr { max(2, int(ceil($logic_count * $spare_share / $cluster_size))) }]
  set near [expr { $clusters / 2 }]
  set spread [expr { $clusters - $near }]

  # Near clusters on a small ring around the requantizer
  set created 0
  for { set i 0 } { $i < $near } { incr i } {
    set angle [expr { 6.2832 * $i / $near }]
    incr created [spare_cluster_at $i [expr { $anchor_x + 4.0 * cos($angle) }] \
      [expr { $anchor_y + 4.0 * sin($angle) }]]
  }

  # The rest on a grid over the core
  set core [$block getCoreArea]
  set columns [expr { int(ceil(sqrt($spread * 1.25))) }]
  set rows [expr { int(ceil(double($spread) / $columns)) }]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set dx [expr { [microns [$core dx]] / $columns }]
  set dy [expr { [microns [$core dy]] / $rows }]
  for { set i 0 } { $i < $spread } { incr i } {
    set x [expr { $x0 + ($i % $columns + 0.5) * $dx }]
    set y [expr { $y0 + ($i / $columns + 0.5) * $dy }]
    incr created [spare_cluster_at [expr { $near + $i }] $x $y]
  }
  global_connect

  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if { [string match spare_tie_net_* [$net getName]] } {
      $net setDoNotTouch 1
    }
  }

  report_to_file $reports_dir/spare_cells.rpt {
    puts [format "%d spare cells in %d clusters (%.2f%% of %d cells)" $created $clusters \
      [expr { 100.0 * $created / $logic_count }] $logic_count]
    puts [format "%d clusters around the requantizer at (%.1f, %.1f) um, %d over the core" \
      $near $anchor_x $anchor_y $spread]
  }
}

# ROUTED-DATABASE ECO
# Hold endpoints that repair_timing leaves get a BUFx2 at their pin.
set eco_delay_cell BUFx2_ASAP7_75t_R

# Func setup is repaired here to 5 ps over the limit. Clean-4's partition
# came out of this stage at +0.9 ps at SS, on the resizer's reading and on
# sign-off's alike, after repair from -84.8 ps, so a changed route could
# leave it short.
set eco_setup_margin 5.0
