source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The router writes its marker report only for iterations after the first, so
# the first iteration (number 0) is run again alone, with the flow's arguments
# and thread count, and its markers are those of the flow's own first one.
detailed_route -output_drc $::env(FIRST_ITERATION_REPORT) -droute_end_iter 0 {*}$::env(DETAILED_ROUTE_ARGS)
