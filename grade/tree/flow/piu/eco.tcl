# TOP NETLIST AFTER AN ECO
# A partition ECO must leave the top's own netlist as it was: the same
# instances of the same masters, on the same nets, the top's spare cells
# included. This compares the database in hand with the netlist of a
# reference run, written by write_verilog.
proc top_netlist_signature { } {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    lappend lines "[$inst getName] [[$inst getMaster] getName] [lsort $pins]"
  }
  return [lsort $lines]
}

proc check_top_netlist_unchanged { reference_signature } {
  require_files $reference_signature
  set file [open $reference_signature]
  set reference [split [string trim [read $file]] \n]
  close $file
  set current [top_netlist_signature]
  set changed 0
  foreach a $reference b $current {
    if { $a != $b } {
      incr changed
      if { $changed <= 10 } {
        puts "top netlist differs: $a | $b"
      }
    }
  }
  if { $changed > 0 } {
    flow_fail "the top's own netlist changed in $changed places"
  }
  puts "top netlist unchanged: [llength $current] instances"
}

# SPARE CELLS
# About 0.5% of the top's cells, in clusters of gates and one flop around a
# tie cell that holds their inputs low, as in the partition. The clusters
# are shared evenly between the ingress, the packer and the register block
# and spread along each block's longer side, each on one of the block's own
# cells after global placement. They are created after scan stitching and
# legalized with the rest. The flops are scan flops off every chain, on
# their block's clock so that its tree reaches them, and stay free of
# dont_touch, which the tree builder refuses.
set spare_anchors {
  u_ingress.* clk
  u_packer.* clk
  u_regs.* reg_clk
}
set spare_share 0.005
set spare_cluster {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}

proc spare_cluster_at { index x y clock } {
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
  set clock_net [[$block findBTerm $clock] getNet]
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
        [$inst findITerm [$mterm getName]] connect $clock_net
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
  global spare_anchors spare_share spare_cluster reports_dir
  set block [ord::get_db_block]
  set logic_count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isCore] } {
      incr logic_count
    }
  }
  set cluster_size [expr { [llength $spare_cluster] + 1 }]
  set anchor_count [expr { [llength $spare_anchors] / 2 }]
  set per_anchor [expr { max(1, round($logic_count * $spare_share / $cluster_size / $anchor_count)) }]

  set index 0
  set created 0
  set lines {}
  foreach {pattern clock} $spare_anchors {
    set cells {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isCore] && [string match $pattern [$inst getName]] } {
        lassign [$inst getLocation] x y
        lappend cells [list $x $y]
      }
    }
    if { [llength $cells] == 0 } {
      flow_fail "no instance matches $pattern for the spare cells"
    }

    # Block's cells ordered along its longer side
    set xs [lsort -integer [lmap cell $cells { lindex $cell 0 }]]
    set ys [lsort -integer [lmap cell $cells { lindex $cell 1 }]]
    set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
    set cells [lsort -integer -index $axis $cells]

    # One cluster at the middle cell of each equal share
    set places {}
    for { set i 0 } { $i < $per_anchor } { incr i } {
      lassign [lindex $cells [expr { int(($i + 0.5) * [llength $cells] / $per_anchor) }]] x y
      incr created [spare_cluster_at $index [microns $x] [microns $y] $clock]
      lappend places [format "(%.1f, %.1f)" [microns $x] [microns $y]]
      incr index
    }
    lappend lines [format "%d clusters beside %s on %s at %s um" $per_anchor \
      [string trimright $pattern .*] $clock [join $places ", "]]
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
    puts [format "%d spare cells in %d clusters (%.2f%% of %d cells)" $created $index \
      [expr { 100.0 * $created / $logic_count }] $logic_count]
    puts [join $lines \n]
  }
}

# ROUTED-DATABASE ECO
# Hold endpoints that repair_timing leaves get the smallest HB delay cell
# at their pin, as the top's clock stage uses HB cells for hold.
set eco_delay_cell HB1xp67_ASAP7_75t_R

# The band nets into the partitions came out of the reroute up to 5 ps over
# the 320 ps slew limit (325.1 ps in top trial-1) where the resizer's own
# model read them under it, so design repair keeps a margin here.
set eco_slew_margin 10

# Setup is repaired here to 10 ps over the limit. The resizer's slack after
# this stage stood 1.0 ps above sign-off's in top trial-1 (+2.4 against
# +1.4 ps at SS), and clean-3's top left it at +0.5 ps on paths from
# in_data into the ingress skid registers. Flat timing counts the port
# budgets from the mean arrival over the partitions' flops as well, which
# took 4.7 ps more from in_side[38] into its skid register in trial t3 than
# the top's own sign-off (+4.7 at the top, -0.1 ps flat, at 5 ps here),
# while that path kept 57.7 ps of hold at FF in its hold cells.
set eco_setup_margin 10.0
