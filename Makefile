SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/milarite_stlf.toml
CONFIG_1GHZ := signoff/milarite_stlf_1ghz.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_RUN_CORES ?= 14
# hold cells in the final netlist, at most; release 1.0's closure took 4,070
HOLD_CELLS_LIMIT := 2300

include $(wildcard mk/*.mk)

.PHONY: all test lock ci clean shape-check vt-check vt-check-final picture census setup-census marker-cells route-first-iteration route-markers macro-places views handoff signoff signoff-checks

all: test

# the test command of the project: lock, design rules, testbench, coverage and mutants, then the directed runs
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/test
	$(MAKE) --no-print-directory directed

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

# the same on the final netlist, on which the specification measures the share
vt-check-final: finish
	python3 scripts/vt_share.py $(FLOW_RESULTS)/6_final.v
	! python3 scripts/vt_share.py tests/cases/slvt_heavy.v

# the layout picture of the README, drawn from the placed database; give
# PICTURE_ODB, PICTURE_MARKERS (a detailed-route marker report) and PICTURE_PNG
# to draw a routed database with its markers
PYTHON_EXE ?= python3
PICTURE_ODB ?= $(FLOW_RESULTS)/3_place.odb
PICTURE_PNG ?= runs/placed.png
PICTURE_MARKERS ?=
PICTURE_MARK ?=
picture: $(if $(filter $(FLOW_RESULTS)/3_place.odb,$(PICTURE_ODB)),place)
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=build/picture/boxes.txt PICTURE_MARK='$(PICTURE_MARK)' \
	  openroad -no_init -exit scripts/layout_boxes.tcl > build/picture/boxes.log
	$(if $(PICTURE_MARKERS),python3 scripts/route_markers.py --report $(PICTURE_MARKERS) --boxes build/picture/boxes.txt --edge 205)
	$(PYTHON_EXE) scripts/layout_picture.py --boxes build/picture/boxes.txt --png $(PICTURE_PNG) --width 640

# cell utilization in 5 um bins of a database, by default the global route
CENSUS_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
census:
	CENSUS_ODB=$(CENSUS_ODB) openroad -no_init -exit scripts/bin_census.tcl

# setup census in functional mode at SS: failing endpoints by class, with the
# depth and wire of each class's worst path, and the SLVT share that closing
# each class by threshold voltage alone takes (measured by swapping), by
# default on the global route at the implemented grade; SETUP_CENSUS_COMPARE
# names an earlier census whose classes are timed here too
SETUP_CENSUS_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
SETUP_CENSUS_OUT ?= build/census/setup_$(basename $(notdir $(SETUP_CENSUS_ODB))).csv
SETUP_CENSUS_SPEF ?=
SETUP_CENSUS_COMPARE ?=
setup-census:
	mkdir -p $(dir $(SETUP_CENSUS_OUT))
	$(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=4,$(ORFS)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/setup_census.tcl \
	  RUN_LOG_NAME_STEM=setup_census CORNERS=WC CENSUS_ODB=$(abspath $(SETUP_CENSUS_ODB)) \
	  CENSUS_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc CENSUS_OUT=$(abspath $(SETUP_CENSUS_OUT)) \
	  CENSUS_SPEF=$(if $(SETUP_CENSUS_SPEF),$(abspath $(SETUP_CENSUS_SPEF))) \
	  CENSUS_COMPARE=$(if $(SETUP_CENSUS_COMPARE),$(abspath $(SETUP_CENSUS_COMPARE)))

# router markers of one layer by the master of the cell under them
MARKER_ODB ?= $(FLOW_RESULTS)/5_2_route.odb
MARKER_REPORT ?= $(FLOW_REPORTS)/5_route_drc.rpt
MARKER_LAYER ?= M2
marker-cells:
	mkdir -p build/markers
	python3 scripts/route_markers.py --report $(MARKER_REPORT) --centres build/markers/centres.txt
	MARKER_ODB=$(MARKER_ODB) MARKER_CENTRES=build/markers/centres.txt MARKER_LAYER=$(MARKER_LAYER) \
	  openroad -no_init -exit scripts/marker_cells.tcl

# markers of the first detailed-route iteration by type, layer and region: the east
# column of match-vector captures, the west edge of store captures, the SRAM
# row, the band below the north edge and the middle (die coordinates in um)
ROUTE_MARKERS_REPORT ?= build/markers/first_iteration.rpt
route-first-iteration:
	mkdir -p build/markers
	$(ORFS_ROUTE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/first_iteration.tcl RUN_LOG_NAME_STEM=first_iteration \
	  FIRST_ITERATION_REPORT=$(abspath build/markers/first_iteration.rpt)

route-markers:
	python3 scripts/route_markers.py --report $(ROUTE_MARKERS_REPORT) --edge 205 \
	  --region east:205,0,218.16,109.08 --region west:0,0,15,109.08 --region sram_row:15,0,205,45 \
	  --region north:15,85,205,109.08 --region middle:15,45,205,85

# placed position and orientation of each macro, for the bank map
MACRO_ODB ?= $(FLOW_RESULTS)/6_final.odb
macro-places:
	MACRO_ODB=$(MACRO_ODB) openroad -no_init -exit scripts/macro_places.tcl

# hand-off views: abstract, netlist and pin order, then Liberty and SDC for each
# speed grade, Liberty one corner to a session on the sign-off run's parasitics,
# which are copied too. The 850 MHz grade keeps release 1.0's file names; the
# 1 GHz grade's carry _1ghz.
VIEWS_DIR := $(abspath build/views)
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_SPEF_DIR ?= $(abspath $(SIGNOFF_OUT)/milarite_stlf/parasitics)
# grade: file stem and core period in ps
GRADES := milarite_stlf:1176 milarite_stlf_1ghz:1000
views:
	mkdir -p $(VIEWS_DIR)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_abstract \
	  VIEWS_KIND=abstract VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR)
	sed -i '1i # generated by make views (flow/scripts/views.tcl) from the routed database; do not edit' \
	  $(VIEWS_DIR)/milarite_stlf.lef
	set -e; for grade in $(GRADES); do stem=$${grade%:*}; period=$${grade#*:}; \
	  for corner in WC:SS BC:FF; do lower=$$(echo $${corner#*:} | tr A-Z a-z); \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$${stem}_$$lower \
	      CORNERS=$${corner%:*} CORE_PERIOD_PS=$$period VIEWS_KIND=timing VIEWS_STEM=$$stem VIEWS_ODB=$(VIEWS_ODB) \
	      VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc \
	      VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$${corner#*:}.spef; \
	    sed -i "1i /* generated by make views (flow/scripts/views.tcl) from the routed database and the sign-off parasitics, core period $$period ps; do not edit */" \
	      $(VIEWS_DIR)/$${stem}_$$lower.lib; done; \
	  for mode in func shift; do \
	    { echo "# generated by make views (flow/constraints/$$mode.sdc with the core period of this grade); do not edit"; \
	      echo "set ::env(CORE_PERIOD_PS) $$period"; \
	      cat flow/constraints/$$mode.sdc; } > $(VIEWS_DIR)/$${stem}_$$mode.sdc; done; done
	cp $(VIEWS_SPEF_DIR)/SS.spef $(VIEWS_DIR)/milarite_stlf_ss.spef
	cp $(VIEWS_SPEF_DIR)/FF.spef $(VIEWS_DIR)/milarite_stlf_ff.spef
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/milarite_stlf.gds

# the committed hand-off set, renewed from build/views after a sign-off run
HANDOFF := milarite_stlf.lef milarite_stlf.pins.csv \
  $(foreach stem,milarite_stlf milarite_stlf_1ghz,$(stem)_ss.lib $(stem)_ff.lib $(stem)_func.sdc $(stem)_shift.sdc)
handoff:
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF)) handoff/

# the whole sign-off from a clean checkout: the flow to GDS, the sign-off
# parasitics and the views built from them, then the sign-off run of each
# speed grade on the one build and the project's own checks, which run
# whatever the verdicts; the target fails if any of the three fails
signoff: finish
	signoff run $(CONFIG) --only parasitics -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/parasitics
	$(MAKE) views VIEWS_SPEF_DIR=$(abspath $(SIGNOFF_OUT)/parasitics/parasitics)
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(CONFIG) -j $(SIGNOFF_RUN_CORES); echo $$? > $(SIGNOFF_OUT)/base.verdict
	signoff run $(CONFIG_1GHZ) -j $(SIGNOFF_RUN_CORES); echo $$? > $(SIGNOFF_OUT)/base_1ghz.verdict
	$(MAKE) signoff-checks > $(SIGNOFF_OUT)/base-checks.log 2>&1; echo $$? > $(SIGNOFF_OUT)/base.checks
	tail -n 3 $(SIGNOFF_OUT)/base-checks.log
	[ "$$(cat $(SIGNOFF_OUT)/base.verdict $(SIGNOFF_OUT)/base_1ghz.verdict $(SIGNOFF_OUT)/base.checks)" = "$$(printf '0\n0\n0')" ]

# the project's own checks on the final database
signoff-checks:
	$(MAKE) scan-shift SCAN_ODB=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) scan-enable-report SCAN_ODB=$(FLOW_RESULTS)/6_final.odb SCAN_SPEF_DIR=$(SIGNOFF_OUT)/milarite_stlf/parasitics
	$(MAKE) xcheck clock-report shape-check vt-check vt-check-final
	$(MAKE) floorplan-check PLACED_ODB=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) hold-cells HOLD_SPEF=$(SIGNOFF_OUT)/milarite_stlf/parasitics/FF.spef HOLD_CELLS_MAX=$(HOLD_CELLS_LIMIT)
