PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(PROJECT_DIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/milarite_stlf/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/milarite_stlf/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/milarite_stlf/$(FLOW_VARIANT)
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
STAMPS := $(FLOW_BUILD)/stamps
OPENROAD ?= openroad
SIGNOFF ?= signoff

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin, and RVT views are loaded only for named cells.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) FLOORPLAN_DIR=$(FLOORPLAN_DIR) NUM_CORES=8 \
  'DONT_USE_CELLS=$(DONT_USE)'

# Stages are keyed by the content of their inputs, not by dates, because the
# checkout is laid anew each session. Each key folds in the one before it.
content_key = $(shell (printf '%s\n' $(1); cat $(1); printf '%s\n' '$(2)') | sha256sum | cut -c1-16)
FLOW_TOOLS := $(shell yosys -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null) $(FLOW_HOME)

RTL_FILES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
SYNTH_KEY := $(call content_key,$(RTL_FILES) $(PROJECT_DIR)/flow/config.mk \
  $(PROJECT_DIR)/flow/constraints/func.sdc $(PROJECT_DIR)/scripts/shape_list.py,$(DONT_USE) $(FLOW_TOOLS))
FLOORPLAN_KEY := $(call content_key,$(PROJECT_DIR)/flow/floorplan.py \
  $(PROJECT_DIR)/flow/scripts/floorplan_lib.tcl $(PROJECT_DIR)/flow/scripts/scan_swap.tcl \
  $(PROJECT_DIR)/flow/scripts/pdn.tcl,$(SYNTH_KEY))
GLOBAL_PLACE_KEY := $(call content_key,$(PROJECT_DIR)/flow/scripts/scan_stitch.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call content_key,$(PROJECT_DIR)/flow/scripts/connect_supplies.tcl,$(GLOBAL_PLACE_KEY))

.PHONY: synth floorplan place ci-place early floorplan-check flow-report

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)

# synthesis, failing on any withdrawn SRAM shape
$(STAMPS)/synth-$(SYNTH_KEY):
	@mkdir -p $(STAMPS) && rm -f $(STAMPS)/synth-*
	python3 $(PROJECT_DIR)/scripts/shape_list.py --list $(FLOW_BUILD)/shapes/allowed.txt $(RTL_FILES)
	rm -f $(FLOW_RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	python3 $(PROJECT_DIR)/scripts/shape_list.py --list $(FLOW_BUILD)/shapes/allowed.txt $(FLOW_RESULTS)/1_2_yosys.v
	touch $@

# floorplan: the outline and macro row follow the synthesized area
$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	@rm -f $(STAMPS)/floorplan-*
	python3 $(PROJECT_DIR)/flow/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --out $(FLOORPLAN_DIR) \
	  $(foreach lef,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef,--lef $(lef))
	$(ORFS) do-floorplan
	touch $@

# global placement, with the scan chains stitched after it
$(STAMPS)/global_place-$(GLOBAL_PLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	@rm -f $(STAMPS)/global_place-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
	@rm -f $(STAMPS)/place-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# CI: through global placement, then names, endpoints, macros and supplies by mode
ci-place: $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func \
	  CI_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CI_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc SIGNOFF_MODE=func
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift \
	  CI_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CI_SDC=$(PROJECT_DIR)/flow/constraints/shift.sdc SIGNOFF_MODE=shift

# early sign-off and the floorplan check read the globally placed database,
# the one that CI builds; give PLACED_ODB to judge another
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

early: $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
	$(SIGNOFF) run $(PROJECT_DIR)/signoff/milarite_stlf.toml --early $(PLACED_ODB)

floorplan-check: $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --odb $(PLACED_ODB) \
	  --plan $(FLOORPLAN_DIR)/plan.json --shapes $(FLOW_BUILD)/shapes/allowed.txt

# cell counts, Vt share, core size and the worst setup paths at the slow corner
flow-report: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/flow_report.tcl RUN_LOG_NAME_STEM=flow_report \
	  REPORT_ODB=$(FLOW_RESULTS)/3_place.odb REPORT_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc
