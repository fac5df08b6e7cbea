# times in ps, loads in fF

# The core clock's period, in ps, sets both speed grades: 1176 for 850 MHz and
# 1000 for 1 GHz. Each sign-off configuration's mode sets CORE_PERIOD_PS, and
# the flow sets the grade that it implements. The core port budgets are shares
# of this period, so that the two grades cannot drift apart.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "func.sdc: CORE_PERIOD_PS (the core clock's period in ps) is not set"
}
set core_period $::env(CORE_PERIOD_PS)
# a budget as a share of the core cycle in percent, rounded up to the picosecond
proc core_share {pct} {
  return [expr {int(ceil($pct * $::core_period / 100.0 - 1e-9))}]
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional mode. The flow sets SCAN_EN_FREE and leaves
# scan_en free instead, so that the shift paths get hold repair as well.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it carries 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set ring_io [at_mean_arrival ring_clk]
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]

# Shares of the core cycle, as the 850 MHz budgets give them (530, 470, 590 and
# 765 ps of 1176 ps), rounded up: load issue, store data, forwarded data, and
# match vector and replay verdict
set ld_budget [core_share 45.07]
set st_budget [core_share 39.97]
set fwd_budget [core_share 50.17]
set mv_budget [core_share 65.06]

# load issue, north
set_input_delay {*}$core_io -max $ld_budget [get_ports ld*]
set_input_delay {*}$core_io -min 0 [get_ports ld*]

# forwarded data, north
set_output_delay {*}$core_io -max $fwd_budget [get_ports fwd*]
set_output_delay {*}$core_io -min 0 [get_ports fwd*]

# store data, flush and head, west
set_input_delay {*}$core_io -max $st_budget [get_ports st*]
set_input_delay {*}$core_io -min 0 [get_ports st*]

# match vector and replay verdict, east
set_input_delay {*}$core_io -max $mv_budget [get_ports mv*]
set_input_delay {*}$core_io -min 0 [get_ports mv*]
set_output_delay {*}$core_io -max $mv_budget [get_ports rv*]
set_output_delay {*}$core_io -min 0 [get_ports rv*]

# ring, south
set ring_inputs [get_ports {ring_in_* ring_node_id* ring_rst_n}]
set_input_delay {*}$ring_io -max 4000 $ring_inputs
set_input_delay {*}$ring_io -min 0 $ring_inputs
set_output_delay {*}$ring_io -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_io -min 0 [get_ports ring_out_*]

# core reset and scan, south: the load issue's and the forwarded data's shares,
# also for the last chain, which is timed on the ring clock
set core_test_inputs [get_ports {core_rst_n scan_en}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_io -max $ld_budget [concat $core_test_inputs $core_scan_in]
set_input_delay {*}$core_io -min 0 [concat $core_test_inputs $core_scan_in]
set_output_delay {*}$core_io -max $fwd_budget $core_scan_out
set_output_delay {*}$core_io -min 0 $core_scan_out
set_input_delay {*}$ring_io -max $ld_budget [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_io -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_io -max $fwd_budget [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_io -min 0 [get_ports "scan_out\[$ring_chain\]"]

# The flow leaves scan_en free, and gives its paths the shift budget of five
# core cycles, so that its tree is not built for a speed that it never needs.
# Its paths into the ring node's registers would otherwise take the crossings'
# one-cycle bound below, so they get the same five cycles as a bound of their
# own, which is more specific and wins.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
  set_max_delay [expr {5 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# core and ring crossings
# The two clocks are asynchronous and every crossing goes through the ring
# node's handshake, whose data is held until the synchronized request or
# acknowledge is seen. One core cycle keeps the held data ahead of the two
# synchronizer stages, and hold has no meaning between unrelated edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
