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
# Masters with five or more input pins on neighbouring M1 tracks, all of them
# short, leave the router no legal M2 access for every pin: after two detailed
# route iterations of pass 2, AO221x1 carried 84.6 and AO32x1 33.8 M2 markers
# per 100 cells against 2 to 4 for the others, and AO221x2, whose pins are
# drawn the same, did no better in the first iteration. Every master of the
# kit with such a run of pins is barred (scripts/pin_runs.py lists them).
PIN_RUN_CELLS := AND5x* AO221x* AO32x* AO33x* AO331x* AO332x* AO333x* \
  OA33x* OA331x* OA332x* OA333x* OR5x*
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R \
  $(addsuffix _ASAP7*,$(PIN_RUN_CELLS))

# Thread counts are pinned, since the placer and the router repeat exactly only
# at a fixed count. The detailed route runs alone and takes twelve.
FLOW_CORES := 8
ROUTE_CORES := 12

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
  'DONT_USE_CELLS=$(DONT_USE)' NUM_CORES=$(FLOW_CORES)
ORFS_ROUTE = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=$(ROUTE_CORES),$(ORFS))

# Stages are keyed by the content of their inputs, not by dates, because the
# checkout is laid anew each session. Each key folds in the one before it.
COMMA := ,
content_key = $(shell (printf '%s\n' $(1); cat $(1); printf '%s\n' '$(2)') | sha256sum | cut -c1-16)
text_key = $(shell printf '%s\n' '$(1)' | sha256sum | cut -c1-16)
FLOW_TOOLS := $(shell yosys -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null) $(FLOW_HOME)

# The settings of config.mk are keyed by stage, from one heading to the next,
# so that a routing setting leaves the placed database valid.
CONFIG_FILE := $(PROJECT_DIR)/flow/config.mk
config_key = $(shell sed -n '$(1)' $(CONFIG_FILE) | sha256sum | cut -c1-16)
EARLY_CONFIG_KEY := $(call config_key,/^# clock tree/q;p)
CTS_CONFIG_KEY := $(call config_key,/^# clock tree/$(COMMA)/^# global route/p)
GLOBAL_ROUTE_CONFIG_KEY := $(call config_key,/^# global route/$(COMMA)/^# detailed route/p)
ROUTE_CONFIG_KEY := $(call config_key,/^# detailed route/$(COMMA)/^# routed repair/p)
ECO_CONFIG_KEY := $(call config_key,/^# routed repair/$(COMMA)/^# final report/p)
FINISH_CONFIG_KEY := $(call config_key,/^# final report/$(COMMA)$$p)

RTL_FILES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
SYNTH_KEY := $(call content_key,$(RTL_FILES) \
  $(PROJECT_DIR)/flow/constraints/func.sdc $(PROJECT_DIR)/scripts/shape_list.py,$(EARLY_CONFIG_KEY) $(DONT_USE) $(FLOW_TOOLS))
FLOORPLAN_KEY := $(call content_key,$(PROJECT_DIR)/flow/floorplan.py \
  $(PROJECT_DIR)/flow/scripts/floorplan_lib.tcl $(PROJECT_DIR)/flow/scripts/scan_swap.tcl \
  $(PROJECT_DIR)/flow/scripts/pdn.tcl,$(SYNTH_KEY))
GLOBAL_PLACE_KEY := $(call content_key,$(PROJECT_DIR)/flow/scripts/scan_stitch.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call content_key,$(PROJECT_DIR)/flow/scripts/connect_supplies.tcl,$(GLOBAL_PLACE_KEY))
CTS_KEY := $(call content_key,$(PROJECT_DIR)/flow/scripts/pre_cts.tcl \
  $(PROJECT_DIR)/flow/scripts/post_cts.tcl $(PROJECT_DIR)/flow/scripts/scan_order.tcl \
  $(PROJECT_DIR)/flow/scripts/delay_cells.tcl,$(CTS_CONFIG_KEY) $(PLACE_KEY))
GLOBAL_ROUTE_KEY := $(call content_key,$(PROJECT_DIR)/flow/scripts/pre_global_route.tcl,$(GLOBAL_ROUTE_CONFIG_KEY) $(CTS_KEY))
ROUTE_KEY := $(call text_key,$(ROUTE_CONFIG_KEY) $(GLOBAL_ROUTE_KEY))
ECO_KEY := $(call content_key,$(PROJECT_DIR)/flow/scripts/eco.tcl $(PROJECT_DIR)/flow/scripts/eco_apply.tcl,$(ECO_CONFIG_KEY) $(ROUTE_KEY))
FINISH_KEY := $(call content_key,$(PROJECT_DIR)/flow/scripts/pre_final_report.tcl \
  $(PROJECT_DIR)/flow/scripts/post_final_report.tcl,$(FINISH_CONFIG_KEY) $(ECO_KEY))

.PHONY: synth floorplan place ci-place early floorplan-check flow-report cts global-route route eco finish clock-report

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
global-route: $(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
eco: $(STAMPS)/eco-$(ECO_KEY)
finish: $(STAMPS)/finish-$(FINISH_KEY)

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

# early sign-off of both speed grades and the floorplan check read the
# globally placed database, the one that CI builds; give PLACED_ODB to judge
# another
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

early: $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
	$(SIGNOFF) run $(PROJECT_DIR)/signoff/milarite_stlf.toml --early $(PLACED_ODB) --out $(PROJECT_DIR)/build/signoff/early
	$(SIGNOFF) run $(PROJECT_DIR)/signoff/milarite_stlf_1ghz.toml --early $(PLACED_ODB) --out $(PROJECT_DIR)/build/signoff/early_1ghz

floorplan-check: $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --odb $(PLACED_ODB) \
	  --plan $(FLOORPLAN_DIR)/plan.json --shapes $(FLOW_BUILD)/shapes/allowed.txt

# cell counts, Vt share, core size and the worst setup paths at the slow corner
flow-report: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/flow_report.tcl RUN_LOG_NAME_STEM=flow_report \
	  REPORT_ODB=$(FLOW_RESULTS)/3_place.odb REPORT_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc

# clock tree and its repair, with the port budgets set again on the built tree
$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-$(PLACE_KEY)
	@rm -f $(STAMPS)/cts-*
	$(ORFS) do-cts
	touch $@

# global route, with its repair on the routes' parasitics; judge its congestion
# report and timing before the detailed route
$(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY): $(STAMPS)/cts-$(CTS_KEY)
	@rm -f $(STAMPS)/global_route-*
	$(ORFS) do-grt
	touch $@

# detailed route, antenna repair and filler cells
$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY)
	@rm -f $(STAMPS)/route-*
	$(ORFS_ROUTE) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# hold, slew and setup repair by threshold-voltage swaps on the routed block's
# own extraction, written as a swap list and applied to the routed database in
# a second session; 5_3_fillcell.odb stays as the routed database before the
# change, so that the stage can run again
$(STAMPS)/eco-$(ECO_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	@rm -f $(STAMPS)/eco-*
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	touch $@

# metal fill, the final report on extracted parasitics, and the GDS
$(STAMPS)/finish-$(FINISH_KEY): $(STAMPS)/eco-$(ECO_KEY)
	@rm -f $(STAMPS)/finish-*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

# insertion delay and skew of each clock at both corners, on the latest
# database: the final one with its extracted parasitics, else an estimate
CLOCK_ODB ?= $(lastword $(wildcard $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/6_final.odb))
CLOCK_SPEF ?= $(if $(filter %/6_final.odb,$(CLOCK_ODB)),$(wildcard $(FLOW_RESULTS)/6_final.spef))

clock-report: cts
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc CLOCK_SPEF=$(CLOCK_SPEF)
