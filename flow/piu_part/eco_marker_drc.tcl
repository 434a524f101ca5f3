source flow/lib/setup.tcl

# The metal ECO's region DRC: the detailed router's own check over one
# window of a saved database, in a session of its own, since the router
# keeps the connectivity of the first check that a session makes.
set odb_file $::env(MARKER_DRC_ODB)
set window $::env(MARKER_DRC_WINDOW)
set report $::env(MARKER_DRC_REPORT)
require_files $odb_file
read_db $odb_file
file delete -force $report
drt::check_drc -box $window -output_file $report
require_files $report
