# The flow's synthesis runs with its one flatten step left out, so that
# every module instance keeps its own cells for counting.
rename yosys flow_yosys
set flatten_skipped 0

proc yosys {args} {
  if {$args eq "flatten"} {
    incr ::flatten_skipped
    puts "synth_hierarchy: flatten left out, every module is kept"
    return
  }
  # A wrapper module that holds only an SRAM has no area without the SRAM's
  # Liberty, and the flow's report stops on a module without one.
  if {[lsearch -exact $args -json] >= 0} {
    foreach macro {fakeram7_64x256 fakeram_32x46 fakeram_256x128} {
      lappend args -liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
    }
  }
  return [flow_yosys {*}$args]
}

# OUTPUT
# The flow's OUT and REPORT are set here from CAUSES_OUT. On a shell line
# OUT=$OUT/1_synth.v REPORT=$OUT/... the second takes the new OUT, and the
# flow then makes the netlist's path a folder for the report.
if {![info exists ::env(CAUSES_OUT)] || $::env(CAUSES_OUT) eq ""} {
  error "synth_hierarchy: CAUSES_OUT is not set"
}
set ::env(OUT) $::env(CAUSES_OUT)/1_synth.v
set ::env(REPORT) $::env(CAUSES_OUT)/synth_cells.rpt
if {[file isdirectory $::env(OUT)]} {
  error "synth_hierarchy: $::env(OUT) is a folder"
}

source flow/synth.tcl

# A flow whose script has no single flatten step would write a flat netlist.
if {$flatten_skipped != 1} {
  error "synth_hierarchy: flow/synth.tcl ran flatten $flatten_skipped times, expected once"
}
