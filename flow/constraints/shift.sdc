# times in ps, loads in fF

# The core clock's functional period, in ps (1176 for 850 MHz, 1000 for 1 GHz),
# bounds the crossings as in functional mode; each sign-off configuration's
# mode and the flow set it.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "shift.sdc: CORE_PERIOD_PS (the core clock's functional period in ps) is not set"
}
set core_period $::env(CORE_PERIOD_PS)

# clocks, both shifting at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en holds every scan flop and clock gate in shift
set_case_analysis 1 [get_ports scan_en]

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

# every port has 4 ns of the shift cycle
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set ring_io [at_mean_arrival ring_clk]
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]

# core ports
set core_inputs [get_ports {ld* st* mv* core_rst_n scan_en}]
set core_outputs [get_ports {fwd* rv*}]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_io -max 4000 $core_inputs
set_input_delay {*}$core_io -min 0 $core_inputs
set_output_delay {*}$core_io -max 4000 $core_outputs
set_output_delay {*}$core_io -min 0 $core_outputs

# ring ports
set ring_inputs [get_ports [list ring_in_* ring_node_id* ring_rst_n "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_out_* "scan_out\[$ring_chain\]"]]
set_input_delay {*}$ring_io -max 4000 $ring_inputs
set_input_delay {*}$ring_io -min 0 $ring_inputs
set_output_delay {*}$ring_io -max 4000 $ring_outputs
set_output_delay {*}$ring_io -min 0 $ring_outputs

# core and ring crossings
# The clocks stay asynchronous in shift and the handshake still carries every
# functional crossing, so the bound and the missing hold check are as in
# functional mode. No scan chain crosses between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
