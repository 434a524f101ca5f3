set design $::env(DESIGN)
set odb $::env(ODB)
set limit $::env(SLVT_LIMIT)

if {![file exists $odb]} {
  puts "CHECK slvt $design FAIL  missing database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "CHECK slvt $design FAIL  $odb holds no block"
  exit 1
}

# COUNT
# Taps (CORE WELLTAP), fill and decap (CORE SPACER) hold no logic and are
# left out of the standard cells, as are the macros and partition blocks.
set cells 0
set slvt 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  } else {
    puts "CHECK slvt $design FAIL  [$inst getName] is a $name ($type), which is neither a kit cell nor a block"
    exit 1
  }
}
if {$cells == 0} {
  puts "CHECK slvt $design FAIL  no standard cells in $odb"
  exit 1
}

# RESULT
set share [expr {100.0 * $slvt / $cells}]
puts [format "%s: %d SLVT of %d standard cells, %.1f%% (limit %s%%); %d taps, fill and decap and %d blocks left out" \
  $design $slvt $cells $share $limit $physical $macros]
if {$share > $limit} {
  puts [format "CHECK slvt %s FAIL  %.1f%% over %s%%" $design $share $limit]
  exit 1
}
puts [format "CHECK slvt %s PASS  %.1f%%" $design $share]
