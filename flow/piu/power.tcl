# MACRO POWER
# Sign-off adds the specification's 4.0 mW to the output SRAM view's own
# power, about 3.2 mW, and the grid analysis takes the same sum. Each
# partition takes the total of its own final run, as current at its M6 pins.
set macro_power_mw {fakeram_256x128 7.2}

# SUPPLY SOURCES
# The strip is fed over its M9 supply pins, as sign-off feeds it. The
# solver takes a net's pins as its sources whenever the net has them, so
# the chip's bumps are not modelled.
set supply_source_options {-source_type FULL}

proc set_supply_sources { } {
  set path build/piu_part/reports/power_total.rpt
  require_files $path
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp {total power ([0-9.]+) mW} $text -> partition_mw] } {
    flow_fail "$path gives no total power"
  }
  foreach inst [instances_of piu_part] {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $partition_mw * 1e-3 }] -corner tt
  }
}
