# MACRO POWER
# The output SRAMs take the specification's 4.0 mW. Each partition takes
# the total of its own final run, as current at its M6 pins.
set macro_power_mw {fakeram_256x128 4.0}

# SUPPLY SOURCES
# The chip's bumps are stood for by feed points on the M9 straps, 50 um
# apart in x and y.
set supply_source_options {-source_type BUMPS}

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
  set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
}
