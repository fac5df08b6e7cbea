SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/milarite_stlf.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

include $(wildcard mk/*.mk)

.PHONY: all test lock ci clean shape-check vt-check picture census marker-cells macro-places views signoff

all: test

# the test command of the project: lock, design rules, testbench, coverage and mutants
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/test

lock:
	signoff lock

ci:
	bash .ci/run

clean:
	rm -rf build/*

# withdrawn SRAM shapes: the synthesized netlist passes and the kept bad netlist fails
shape-check: synth
	python3 scripts/shape_list.py --list build/flow/shapes/allowed.txt $(FLOW_RESULTS)/1_2_yosys.v
	! python3 scripts/shape_list.py --list build/flow/shapes/allowed_bad_case.txt tests/cases/withdrawn_shape.v

# SLVT share of the synthesized netlist, and the kept bad netlist fails
vt-check: synth
	python3 scripts/vt_share.py $(FLOW_RESULTS)/1_2_yosys.v
	! python3 scripts/vt_share.py tests/cases/slvt_heavy.v

# the layout picture of the README, drawn from the placed database; give
# PICTURE_ODB, PICTURE_MARKERS (a detailed-route marker report) and PICTURE_PNG
# to draw a routed database with its markers
PYTHON_EXE ?= python3
PICTURE_ODB ?= $(FLOW_RESULTS)/3_place.odb
PICTURE_PNG ?= runs/placed.png
PICTURE_MARKERS ?=
picture: $(if $(filter $(FLOW_RESULTS)/3_place.odb,$(PICTURE_ODB)),place)
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=build/picture/boxes.txt \
	  openroad -no_init -exit scripts/layout_boxes.tcl > build/picture/boxes.log
	$(if $(PICTURE_MARKERS),python3 scripts/route_markers.py --report $(PICTURE_MARKERS) --boxes build/picture/boxes.txt --edge 205)
	$(PYTHON_EXE) scripts/layout_picture.py --boxes build/picture/boxes.txt --png $(PICTURE_PNG) --width 640

# cell utilization in 5 um bins of a database, by default the global route
CENSUS_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
census:
	CENSUS_ODB=$(CENSUS_ODB) openroad -no_init -exit scripts/bin_census.tcl

# router markers of one layer by the master of the cell under them
MARKER_ODB ?= $(FLOW_RESULTS)/5_2_route.odb
MARKER_REPORT ?= $(FLOW_REPORTS)/5_route_drc.rpt
MARKER_LAYER ?= M2
marker-cells:
	mkdir -p build/markers
	python3 scripts/route_markers.py --report $(MARKER_REPORT) --centres build/markers/centres.txt
	MARKER_ODB=$(MARKER_ODB) MARKER_CENTRES=build/markers/centres.txt MARKER_LAYER=$(MARKER_LAYER) \
	  openroad -no_init -exit scripts/marker_cells.tcl

# placed position and orientation of each macro, for the bank map
MACRO_ODB ?= $(FLOW_RESULTS)/6_final.odb
macro-places:
	MACRO_ODB=$(MACRO_ODB) openroad -no_init -exit scripts/macro_places.tcl

# hand-off views: abstract, netlist and pin order, then Liberty one corner to a
# session on the sign-off run's parasitics, which are copied with the SDC
VIEWS_DIR := $(abspath build/views)
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_SPEF_DIR ?= $(abspath $(SIGNOFF_OUT)/milarite_stlf/parasitics)
views:
	mkdir -p $(VIEWS_DIR)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_abstract \
	  VIEWS_KIND=abstract VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_wc CORNERS=WC \
	  VIEWS_KIND=timing VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc VIEWS_SPEF=$(VIEWS_SPEF_DIR)/SS.spef
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_bc CORNERS=BC \
	  VIEWS_KIND=timing VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc VIEWS_SPEF=$(VIEWS_SPEF_DIR)/FF.spef
	cp flow/constraints/func.sdc flow/constraints/shift.sdc $(VIEWS_DIR)/
	cp $(VIEWS_SPEF_DIR)/SS.spef $(VIEWS_DIR)/milarite_stlf_ss.spef
	cp $(VIEWS_SPEF_DIR)/FF.spef $(VIEWS_DIR)/milarite_stlf_ff.spef
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/milarite_stlf.gds

# the whole sign-off from a clean checkout: the flow to GDS, the command, and the project's own checks
signoff: finish
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) views scan-shift SCAN_ODB=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) xcheck clock-report shape-check vt-check
	$(MAKE) floorplan-check PLACED_ODB=$(FLOW_RESULTS)/6_final.odb
