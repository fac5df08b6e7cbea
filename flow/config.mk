FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = milarite_stlf
export DESIGN_NICKNAME = milarite_stlf
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/stlf_pkg.sv \
                       $(filter-out %/stlf_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
# The flow implements the 1 GHz grade; the same layout signs off at 850 MHz
# (1176 ps) as well, and the SDC reads the period from here.
export CORE_PERIOD_PS ?= 1000
export FLOW_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# libraries: LVT gives the flops and clock buffers, SLVT the fast logic. The RTL's
# clock gate and the ports' driver are RVT cells, whose views are loaded for
# them alone, since DONT_USE_CELLS bars RVT from mapping and repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = WC BC
SRAM_LIB = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef \
                         $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) \
                         $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ADDITIONAL_GDS = $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) \
                      $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                      $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) \
                      $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                      $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)

# floorplan: outline, macro row, keep-outs and pins come from flow/floorplan.py
FLOORPLAN_DIR ?= $(PROJECT_DIR)/build/flow/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# rows stop 5 um from each macro side, so the 10 um channels and the row ends
# get none, and no short row is left without a tap
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The target follows the design's average density: at the platform's 0.60 the
# placer packed the forwarding buffer's half to 60% and left the north-east
# empty (pass 2), so the target is the lower bound plus a twentieth of the rest.
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl

# clock tree, of BUFx12 on wires estimated as M5
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf nets whose sinks spread wider than this (half-perimeter, um) are split
# after the tree is built, a copy of their buffer driving the far half.
export CTS_LEAF_SPAN = 30
# Leaf buffers are then sized down while their sinks' estimated slew at SS
# stays within this (ps); the routed slew at TT reads about a sixth lower.
export CTS_LEAF_SLEW = 45
export HOLD_SLACK_MARGIN = 10

# Repair after the tree aims for 20 ps past zero, since the routed wires take
# setup at SS back (release 1.0: +30.2 ps at global route, -12.9 ps routed
# before its repair).
export SETUP_SLACK_MARGIN = 20

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
# The repair after global route buffers every net whose estimated slew is
# within this share (%) of the limit, because routed wires came out slower:
# in release 1.3's first routed run, scan_out_2_buffer/A read 375.8 ps at SS
# against the 320 ps limit (325.9 ps with its driver in SLVT), on a net that
# passed the repair at global route.
export GRT_SLEW_MARGIN = 20

# detailed route
# The router's own arguments on this platform, and a marker report after every
# iteration, so that the first iteration's markers can be placed by layer and
# region.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1
# The RTL's clock gates are RVT cells, whose gaps need RVT fillers as well.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# routed repair
# Hold is repaired to 5 ps past zero, because metal fill and the sign-off
# extraction move the fast corner's delays by a few ps.
export ECO_HOLD_MARGIN = 5
export ECO_CLOCK_SLEW_SS = 80
# Setup at the slow corner, at the implemented 1 GHz, is repaired up to this
# much, and SLVT cells go back to LVT where it keeps this much: the +30 ps goal
# of both grades' sign-off configurations with 10 ps for the difference between
# this stage's extraction and sign-off's. Release 1.2 recovered at 850 MHz and
# so took back the SLVT cells that 1 GHz needs (its routed database missed
# 1 GHz by 124 ps with 0.07% SLVT).
export ECO_SETUP_MARGIN = 40
export ECO_RECOVER_MARGIN = 40

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/post_final_report.tcl
