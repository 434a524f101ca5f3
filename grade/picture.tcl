# Layout picture of a final database for the run records: cells and macros
# drawn, nets and fill hidden.
source flow/lib/setup.tcl
source flow/$design/setup.tcl

read_physical_views $macro_lefs
load_database $build_dir/6_final.odb
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/* false} \
  -display_option {{Instances/Physical/*} false} $::env(PICTURE_OUT)
if { ![file exists $::env(PICTURE_OUT)] } {
  flow_fail "no picture written to $::env(PICTURE_OUT)"
}
