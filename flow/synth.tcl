package require json

set design $::env(DESIGN)
set netlist $::env(OUT)
set report $::env(REPORT)
file mkdir [file dirname $netlist] [file dirname $report]

# LIBRARIES
# Logic maps to all three flavours at SS, flops and tie cells to LVT. The
# SRAMs, the clock gate cell and, at the top, the partition are black boxes.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {LVT RVT SLVT}
set logic_libs {}
set flop_libs {}
foreach flavour $flavours {
  lappend logic_libs \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend flop_libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set flop_lib [lindex $flop_libs 0]
set macros {fakeram7_64x256 fakeram_32x46 fakeram_256x128}

foreach lib [concat $logic_libs $flop_libs] {
  yosys read_liberty -lib $lib
}
foreach macro $macros {
  yosys read_liberty -lib $lib_dir/$macro.lib
}

# RTL
set file [open design.json]
set sources [dict get [json::json2dict [read $file]] files]
close $file
set black_boxes $macros
if {$design eq "piu"} {
  lappend black_boxes piu_part
}
set slang_args {}
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
yosys read_slang --keep-hierarchy --ignore-assertions --top $design {*}$slang_args {*}$sources
yosys hierarchy -check -top $design

# The partition is placed with its default parameters, so its instances
# carry none. The front end attaches every parameter to a black box, local
# ones too, and the back end's netlist reader refuses them.
if {$design eq "piu"} {
  set parameters {}
  foreach {line name} [regexp -all -inline {parameter (?:signed )?\\(\S+)} [yosys tee -q -s result.string dump t:piu_part]] {
    lappend parameters $name
  }
  foreach name [lsort -unique $parameters] {
    yosys setparam -unset $name t:piu_part
  }
}

# MEMORIES
# Arrays are mapped to flops word by word here. Generic synthesis would
# otherwise merge the write ports of an array such as product and widen its
# words, and the flops of one element would take another element's name.
yosys memory_collect
yosys memory_map

# HIERARCHY
# piu_requant stays a module, because the requantization ECO edits it on the
# routed database. piu_sync and piu_reset_sync stay modules too, so that the
# scan script finds their flops by module and no flop of theirs is merged
# with a functional one. Everything else is flattened.
proc modules_named {name} {
  set found {}
  foreach module [yosys tee -q -s result.string select -list-mod =*] {
    if {$module eq $name || [string match "$name\$*" $module]} {
      lappend found $module
    }
  }
  return [lsort $found]
}

foreach name {piu_requant piu_sync piu_reset_sync} {
  foreach module [modules_named $name] {
    yosys setattr -mod -set keep_hierarchy 1 $module
  }
}
if {$design eq "piu_part"} {
  yosys select -assert-mod-count 1 piu_requant*
}

# GENERIC SYNTHESIS
# Adders become Kogge-Stone carry trees and multipliers Booth arrays, both
# mapped by ABC. The platform's full-adder map is left out, because its FAx1
# ripple chains are slower on ASAP7.
#
# These are the steps of synth up to its check, with -keepdc on every
# optimization, so that no register is removed for a constant input or
# merged with an equal one. Such a register has no reset and holds any value
# until its first load, so without it the registers that it feeds could not
# be compared with the RTL.
set lookahead $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys hierarchy -check -top $design
yosys proc
yosys check
yosys opt_expr -keepdc
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff -keepdc

yosys fsm
yosys opt -keepdc

yosys wreduce -keepdc
yosys peepopt
yosys opt_clean
yosys booth
yosys alumacc
yosys share
yosys opt -keepdc

yosys memory -nomap
yosys opt_clean

# Bit level
yosys opt -fast -full -keepdc
yosys memory_map
yosys opt -full -keepdc
yosys techmap -map +/techmap.v -map $lookahead
yosys opt -fast -keepdc
yosys hierarchy -check
yosys check

# FLATTENING
# Modules are optimized one by one and flattened only as gates, with no
# merge pass after that. Equal registers of different units, such as the
# valid chains of the lanes and of the correction pipeline, then stay apart
# and near their own loads.
yosys flatten
yosys opt_expr -keepdc
yosys opt_dff -keepdc
yosys opt_clean -purge

# STORAGE RULES
# No latch outside the clock gate cell, and asynchronous set or reset only in
# the reset synchronizers. Anything else stops here, because the flop mapper
# would otherwise emulate it with set-reset flops.
yosys select -assert-none t:\$_DLATCH* t:\$_SR_*
yosys select -assert-none t:\$_DFF_???_ t:\$_DFFE_????_ %u t:\$_DFFSR* %u t:\$_ALDFF* %u piu_reset_sync*/* %d

# FLOP NAMES
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOPS
# DFFHQx4 and the negative-edge flops have no scan twin, so every plain flop
# becomes a DFFHQN that the scan script can swap for an SDFH.
set dont_use_args {}
foreach pattern {DFFHQx4* DFFLQ* DHL* DLL* ICG* SDF*} {
  lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $flop_lib {*}$dont_use_args
yosys opt

# LOGIC
# The flow's abc_area script maps for delay, despite its name, and gave both
# more slack and fewer cells on the partition than abc_speed. The platform
# bars the fractional drive strengths.
set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*} {
  lappend abc_args -dont_use $pattern
}
set constraints [file rootname $netlist].abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
yosys setundef -zero
yosys abc -script $::env(FLOW_HOME)/scripts/abc_area.script -constr $constraints {*}$abc_args
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys check -assert -mapped

# MODULE NAMES
# The front end names a kept module after its instance. A module with one
# instance gets its plain name back, and the others are numbered.
foreach name {piu_requant piu_sync piu_reset_sync} {
  set modules [modules_named $name]
  set index 0
  foreach module $modules {
    set new_name $name
    if {[llength $modules] > 1} {
      set new_name ${name}_$index
      incr index
    }
    yosys rename $module $new_name
    yosys chtype -map $module $new_name
  }
}
yosys hierarchy -check -top $design

# NETLIST
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist

# REPORT
# Each kept module has one instance, so a level is the sum of its modules.
set stat_args {}
foreach lib [concat $logic_libs $flop_libs] {
  lappend stat_args -liberty $lib
}
set statistics_file [file rootname $report].json
yosys tee -q -o $statistics_file stat -json -top $design {*}$stat_args
set file [open $statistics_file]
set text [read $file]
close $file
set statistics [dict get [json::json2dict [string range $text [string first "\{" $text] end]] modules]

set modules [lmap name [dict keys $statistics] {string trimleft $name "\\"}]
set rows {}
set total [dict create cells 0 flops 0 buffers 0 macros 0 area 0.0 L 0 R 0 SL 0]
dict for {name module} $statistics {
  set row [dict create cells 0 flops 0 buffers 0 macros 0 area [dict get $module area] L 0 R 0 SL 0]
  dict for {type count} [dict get $module num_cells_by_type] {
    if {$type in $modules} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavour]} {
      dict incr row macros $count
      continue
    }
    dict incr row cells $count
    dict incr row $flavour $count
    if {[regexp {^(DFF|SDF)} $type]} {
      dict incr row flops $count
    }
    if {[regexp {^(BUF|HB|TIE)} $type]} {
      dict incr row buffers $count
    }
  }
  lappend rows [string trimleft $name "\\"] $row
  foreach key {cells flops buffers macros L R SL} {
    dict incr total $key [dict get $row $key]
  }
  dict set total area [expr {[dict get $total area] + [dict get $row area]}]
}

proc share {part whole} {
  if {$whole == 0} {
    return "-"
  }
  return [format "%.1f%%" [expr {100.0 * $part / $whole}]]
}

set file [open $report w]
puts $file "Synthesis of $design at SS in $flavours, flops in [lindex $flavours 0]"
puts $file ""
set format "%-20s %8s %7s %8s %7s %10s %7s %7s %7s"
puts $file [format $format Module Cells Flops Buffers Macros Area_um2 LVT RVT SLVT]
foreach {name row} [concat $rows [list "level $design" $total]] {
  set cells [dict get $row cells]
  set area [format %.1f [dict get $row area]]
  set shares [lmap flavour {L R SL} {share [dict get $row $flavour] $cells}]
  puts $file [format $format $name $cells [dict get $row flops] [dict get $row buffers] [dict get $row macros] $area {*}$shares]
}
puts $file ""
puts $file "Cells are standard cells, buffers include tie cells, macros include"
puts $file "partitions, and the area is that of the standard cells."

foreach macro $macros {
  lappend stat_args -liberty $lib_dir/$macro.lib
}
yosys tee -q -o $statistics_file stat -top $design {*}$stat_args
set input [open $statistics_file]
foreach line [split [read $input] "\n"] {
  if {![string match "Found gzip magic*" $line]} {
    puts $file $line
  }
}
close $input
close $file
file delete $statistics_file
