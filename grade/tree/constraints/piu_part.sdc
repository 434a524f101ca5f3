# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE is $mode, expected func or shift"
}

# CLOCK
if {$mode eq "func"} {
  set period 800.0
} else {
  set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their delays get a wider derate to
# cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]

# TEST MODE
if {$mode eq "func"} {
  # Functional operation holds scan shift and test mode off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift mode holds scan shift on, which also opens every clock gate, and
  # test mode on.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
# The flow writes timing views with the clock ports undriven, because a
# model counts the clock port's driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port is registered next to its pin, and the top drives or takes it
# with a band register beside the partition, so one budget serves all four
# placements. In func the outside takes 450 ps each way, which leaves about
# 320 ps for the pin-to-register path inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "func"} {
  set budget 450
} else {
  set budget 4000
}

# The top's band registers may see the edge up to 40 ps from the
# partition's mean at every corner. An input then changes no sooner than a
# band register's clock-to-output at FF (28 ps) less that skew, and an
# output must hold past the skew and a band register's hold time at FF
# (7 ps). Hold does not depend on the period, so shift has the same
# minimums.
set level_skew 40
set band_clock_to_output 28
set band_hold 7
set input_min [expr {$band_clock_to_output - $level_skew}]
set output_min [expr {-($level_skew + $band_hold)}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min $input_min $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min $output_min [all_outputs]
