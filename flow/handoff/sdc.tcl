source flow/handoff/setup.tcl
source flow/handoff/figures.tcl

set corners {ss tt ff}
set mode $::SIGNOFF_MODE
read_physical_views $macro_lefs
read_timing_views $corners $macro_views
load_database $source_dir/6_final.odb

# The read-back session takes the same views in the same order, since the
# driving cell resolves to the first library that has it.
set file [open $::env(HANDOFF_LIBRARIES) w]
foreach corner $corners {
  foreach lib [standard_cell_libraries $corner] {
    puts $file "$corner $lib"
  }
  foreach view $macro_views {
    puts $file "$corner [dict get $view $corner]"
  }
}
close $file

foreach corner $corners {
  require_files $source_dir/6_final_$corner.spef
  read_spef -corner $corner $source_dir/6_final_$corner.spef
}

# WRITTEN CONSTRAINTS
# The project's SDC is read on the extracted wires with every corner
# loaded, because its port budgets count from the register nearest the mean
# clock arrival at all of them. The written file keeps that register as the
# reference pin and needs nothing from the sign-off installation.
set ::clock_tree_built 1
read_constraints $sdc_file
write_sdc -no_timestamp -digits 3 $handoff_dir/${design}_$mode.sdc

write_timing_figures $::env(HANDOFF_FIGURES) $corners
