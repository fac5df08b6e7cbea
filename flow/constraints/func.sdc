# times in ps, loads in fF

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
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

# load issue, north
set_input_delay {*}$core_io -max 530 [get_ports ld*]
set_input_delay {*}$core_io -min 0 [get_ports ld*]

# forwarded data, north
set_output_delay {*}$core_io -max 590 [get_ports fwd*]
set_output_delay {*}$core_io -min 0 [get_ports fwd*]

# store data, flush and head, west
set_input_delay {*}$core_io -max 470 [get_ports st*]
set_input_delay {*}$core_io -min 0 [get_ports st*]

# match vector and replay verdict, east
set_input_delay {*}$core_io -max 765 [get_ports mv*]
set_input_delay {*}$core_io -min 0 [get_ports mv*]
set_output_delay {*}$core_io -max 765 [get_ports rv*]
set_output_delay {*}$core_io -min 0 [get_ports rv*]

# ring, south
set ring_inputs [get_ports {ring_in_* ring_node_id* ring_rst_n}]
set_input_delay {*}$ring_io -max 4000 $ring_inputs
set_input_delay {*}$ring_io -min 0 $ring_inputs
set_output_delay {*}$ring_io -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_io -min 0 [get_ports ring_out_*]

# core reset and scan, south
set core_test_inputs [get_ports {core_rst_n scan_en}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_io -max 530 [concat $core_test_inputs $core_scan_in]
set_input_delay {*}$core_io -min 0 [concat $core_test_inputs $core_scan_in]
set_output_delay {*}$core_io -max 590 $core_scan_out
set_output_delay {*}$core_io -min 0 $core_scan_out
set_input_delay {*}$ring_io -max 530 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_io -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_io -max 590 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_io -min 0 [get_ports "scan_out\[$ring_chain\]"]

# The flow leaves scan_en free, and gives its paths the shift budget of five
# core cycles, so that its tree is not built for a speed that it never needs.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# core and ring crossings
# The two clocks are asynchronous and every crossing goes through the ring
# node's handshake, whose data is held until the synchronized request or
# acknowledge is seen. One core cycle keeps the held data ahead of the two
# synchronizer stages, and hold has no meaning between unrelated edges.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
