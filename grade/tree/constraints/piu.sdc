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

# CLOCKS
if {$mode eq "func"} {
  set core_period 800.0
} else {
  set core_period 10000.0
}
set register_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The output buffer SRAM view is typical only, so its delays get a wider
# derate to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TEST MODE
if {$mode eq "func"} {
  # Functional operation holds scan shift and test mode off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift mode holds scan shift on, which also opens every clock gate, and
  # test mode on, which bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
  # With its test pin high, a clock gate's latch takes 1 in every low
  # phase whatever the enable carries (the cell's state table, checked by
  # make test-clock-gates), so the enable's hold check in shift guards
  # nothing. Left in, its repair put delay cells on the in_valid enable
  # paths, which then missed func setup by 404 ps at SS.
  set_false_path -hold -to [get_pins -hierarchical */ENA]
}

# DRIVERS AND LOADS
# The flow writes timing views with the clock ports undriven, because a
# model counts the clock port's driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLOCK DOMAIN CROSSINGS
# Every signal between clk and reg_clk passes a two-flop synchronizer or is
# held stable by the scale handshake, so no edge relation holds. The bound
# of one core period keeps each crossing inside the window that the
# handshake allows, and hold is not checked across the asynchronous pair.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Resets
# Both resets are asserted asynchronously. Each is bounded to one period of
# its own clock, which covers the reset synchronizers and the gated
# handshake outputs, and their hold and removal are not checked because the
# release is synchronized. The input delay of zero only makes the bound count
# from the pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $register_period
set_false_path -hold -from [get_ports reg_rst_n]
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]

# Ingress
set ingress_in [get_ports {in_valid in_data* in_side*}]
set ingress_out [get_ports in_ready]
if {$mode eq "func"} {
  set budget 350
} else {
  set budget 4000
}
set_input_delay {*}$core -max $budget $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max $budget $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# Egress
set egress_in [get_ports out_ready]
set egress_out [get_ports {out_valid out_data* out_last}]
if {$mode eq "func"} {
  set budget 320
} else {
  set budget 4000
}
set_input_delay {*}$core -max $budget $egress_in
set_input_delay {*}$core -min 0 $egress_in
set_output_delay {*}$core -max $budget $egress_out
set_output_delay {*}$core -min 0 $egress_out

# Register port
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out

# Scan
# Chain 35 runs on reg_clk and the others on clk. In func the chains are
# idle, and a quarter of a core period each way keeps their pins
# constrained. It leaves room for the delay cells that shift-mode hold puts
# between the scan inputs and the partitions (an HB4 takes 103 ps at SS).
if {$mode eq "func"} {
  set budget [expr {$core_period / 4}]
} else {
  set budget 4000
}
set scan_core_in {scan_en scan_mode}
set scan_core_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $budget [get_ports $scan_core_in]
set_input_delay {*}$core -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core -max $budget [get_ports $scan_core_out]
set_output_delay {*}$core -min 0 [get_ports $scan_core_out]
set_input_delay {*}$register -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[35]}]
