# TOP NETLIST AFTER AN ECO
# A partition ECO must leave the top's own netlist as it was: the same
# instances of the same masters, on the same nets. The top takes no spare
# cells for that reason. This compares the database in hand with the
# netlist of a reference run, written by write_verilog.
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
