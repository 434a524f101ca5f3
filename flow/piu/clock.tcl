# CLOCK TREES
# clk drives the top's own flops, the output SRAMs and the four partition
# clock pins. reg_clk drives the register file alone. Both trees are built
# from BUFx12 roots with BUFx4 to BUFx12 below, clock wires on M5.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
source flow/piu_part/clock.tcl

# PARTITION LATENCY
# Each partition clocks its flops one tree latency after its clock pin. The
# partition flow measures that latency on its own tree and writes it beside
# its timing views, and the top reaches the four pins earlier by that much
# than its own flops, so that the band registers and the partitions' port
# registers see one edge.
proc partition_latency { } {
  set path build/piu_part/reports/clock_latency.rpt
  require_files $path
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp {mean latency\s+([0-9.]+)} $text -> latency] } {
    flow_fail "$path gives no mean latency"
  }
  return $latency
}

# The partition pins leave clk before the tree is built, as the SRAM pins
# do, and get a branch of their own from the clock port. The arrival at the
# pins is then held to the target within 30 ps, the port skew that sign-off
# allows on this kit.
proc detach_partition_clocks { } {
  set detached {}
  foreach inst [instances_of piu_part] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    $iterm disconnect
    lappend detached [list $inst $net]
  }
  return $detached
}

proc attach_partition_clocks { detached latency } {
  set block [ord::get_db_block]
  set clock_port_net [[$block findBTerm clk] getNet]
  set flop_arrival [mean_flop_clock_arrival clk]
  set target [expr { $flop_arrival - $latency }]
  puts [format "top flops at %.1f ps, partition latency %.1f ps, partition pins wanted at %.1f ps" \
    $flop_arrival $latency $target]
  if { $target < 0 } {
    flow_fail "the partition latency exceeds the top's own insertion delay; delay the top's root first"
  }
  set branch [odb::dbNet_create $block partition_clock]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] partition_clock_root]
  [$buffer findITerm A] connect $clock_port_net
  [$buffer findITerm Y] connect $branch
  foreach item $detached {
    [[lindex $item 0] findITerm clk] connect $branch
  }
  repair_clock_nets
  estimate_parasitics -placement

  foreach item $detached {
    set pin [get_pins "[[lindex $item 0] getName]/clk"]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "%s clock pin at %.1f ps" [[lindex $item 0] getName] $arrival]
    if { abs($arrival - $target) > 30.0 } {
      flow_fail [format "%s clock pin %.1f ps from its target" [[lindex $item 0] getName] [expr { $arrival - $target }]]
    }
  }
}

proc mean_flop_clock_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && [string is double $arrival] } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    flow_fail "no flop clock pin has an arrival on $clock"
  }
  return [expr { $total / $count }]
}

proc build_clock_tree { } {
  global clock_buffers clock_root_buffer
  set latency [partition_latency]
  set srams [detach_sram_clocks]
  set partitions [detach_partition_clocks]
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
  set_propagated_clock [all_clocks]
  attach_sram_clocks $srams
  attach_partition_clocks $partitions $latency
}
