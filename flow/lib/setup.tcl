# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set vt_tags {R L SL}
set tap_master TAPCELL_ASAP7_75t_R

# Cells that the flow never adds: the platform's thin and slow cells, scan
# flops and clock gates (the scan swap places those itself), and DFFHQx4,
# which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# STAGE ENVIRONMENT
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
if { ![info exists ::env(SIGNOFF_MODE)] } {
  set ::env(SIGNOFF_MODE) func
}
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl

proc flow_fail { message } {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

proc require_files { args } {
  foreach path $args {
    if { ![file exists $path] } {
      flow_fail "missing input $path"
    }
  }
}

# PHYSICAL VIEWS
proc read_physical_views { extra_lefs } {
  global tech_lef platform_dir vt_tags
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    require_files $lef
    read_lef $lef
  }
}

# TIMING VIEWS
# The file dates follow the platform's own lists. The platform's RVT SIMPLE
# FF file of that date is a link to its later release, so that view is the
# later one, whose half adder lacks two arcs of the slow view (STA-1111).
proc standard_cell_libraries { corner } {
  global platform_lib_dir vt_tags
  set tag [string toupper $corner]
  set files {}
  foreach vt $vt_tags {
    lappend files \
      $platform_lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $platform_lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $platform_lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $platform_lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $platform_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $files
}

# Each macro view is a dict from corner to Liberty file. The SRAMs have a
# typical view only, which then stands in at every corner.
proc read_timing_views { corners macro_views } {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [standard_cell_libraries $corner] {
      require_files $lib
      read_liberty -corner $corner $lib
    }
    foreach view $macro_views {
      set lib [dict get $view $corner]
      require_files $lib
      read_liberty -corner $corner $lib
    }
  }
}

proc platform_macro_view { master } {
  global platform_dir
  set lib $platform_dir/lib/NLDM/$master.lib
  return [dict create ss $lib tt $lib ff $lib]
}

# CONSTRAINTS
# The SDC is read with its output captured, and a name that matches nothing
# stops the stage, because OpenSTA only warns about it.
proc read_constraints { sdc_file } {
  require_files $sdc_file
  utl::teeStringBegin
  set status [catch { read_sdc $sdc_file } message]
  set output [utl::teeStringEnd]
  if { $status } {
    flow_fail "$sdc_file: $message"
  }
  set misses [regexp -all -inline -line {^.*not found.*$} $output]
  if { [llength $misses] > 0 } {
    flow_fail "$sdc_file names objects that do not exist:\n[join $misses \n]"
  }
}

# A timing view is written without a driving cell on the clock ports,
# which write_timing_model would otherwise add to every arc of the model.
# The SDC's other drivers stay.
proc read_view_constraints { sdc_file } {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell { args } {
    set data_inputs [dict create]
    foreach port [all_inputs -no_clocks] {
      dict set data_inputs [get_full_name $port] 1
    }
    set ports {}
    foreach port [lindex $args end] {
      if { [dict exists $data_inputs [get_full_name $port]] } {
        lappend ports $port
      }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  set status [catch { read_constraints $sdc_file } message]
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
  if { $status } {
    error $message
  }
}

# PARASITICS
# M8 and M9 have no resistance in the platform, which stops the grid
# analysis, so they get the extraction rules' values here.
proc set_parasitic_model { } {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock wires are routed on M5 (19 ohm/um), not at the platform's
  # 51 ohm/um average, which overstates insertion delay.
  set_wire_rc -clock -layer M5
}

# REPAIR CELLS
# The level's dont-use list, less the hold delay cells that a level frees.
proc set_repair_cells { } {
  global dont_use_cells hold_delay_cells
  set_dont_use $dont_use_cells
  if { [info exists hold_delay_cells] } {
    unset_dont_use [get_lib_cells $hold_delay_cells]
  }
}

# LOADING
# The netlist is linked flat. The modules that synthesis kept (requantizer,
# synchronizers) still come in as module instances, which the scan swap and
# the ECO read. Hierarchical linking (-hier) is not used: there an edit by
# odb reaches only the flat net, and the timer lost the clock on every flop
# that the scan swap had replaced.
proc load_netlist { netlist } {
  global design
  require_files $netlist
  read_verilog $netlist
  link_design $design
}

proc load_database { odb } {
  require_files $odb
  read_db $odb
}

proc write_stage { name } {
  global build_dir
  write_db $build_dir/$name.odb
}

# REPORTS
proc report_to_file { path script } {
  utl::redirectFileBegin $path
  set status [catch { uplevel 1 $script } message]
  utl::redirectFileEnd
  if { $status } {
    flow_fail "report $path: $message"
  }
}

proc instance_area { inst } {
  set master [$inst getMaster]
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

proc macro_instances { } {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  return [lsort -command compare_instance_names $macros]
}

proc compare_instance_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc instances_of { pattern } {
  set found {}
  foreach inst [macro_instances] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Bits of a bus port in index order, or the port itself.
proc port_names { base } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name eq $base || [string match "$base\\\[*\\\]" $name] } {
      lappend names $name
    }
  }
  if { [llength $names] == 0 } {
    flow_fail "no port $base"
  }
  return [lsort -dictionary $names]
}

proc core_box { } {
  return [[ord::get_db_block] getCoreArea]
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}
