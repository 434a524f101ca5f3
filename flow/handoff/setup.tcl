source flow/lib/setup.tcl
source flow/$design/setup.tcl

# SOURCES
# The level's signed-off build is read from its own folder, and the session
# writes only into the hand-off folders.
set source_dir $::env(HANDOFF_SOURCE)
set partition_source $::env(HANDOFF_PART_DIR)
set handoff_dir $::env(HANDOFF_LEVEL_DIR)
file mkdir $handoff_dir

# The top's setup takes the partition's views from build/piu_part. The
# hand-off times the top against the partition that it hands over.
if { $design eq "piu" } {
  set macro_lefs [lmap path $macro_lefs { string map [list $partition_dir/ $partition_source/] $path }]
  set macro_views [lmap view $macro_views {
    dict map {corner path} $view { string map [list $partition_dir/ $partition_source/] $path }
  }]
}
