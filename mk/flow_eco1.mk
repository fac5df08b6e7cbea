# ECO 1: the patched sources are a copy of the frozen ones with eco/eco1.patch
# applied, and their vectors come from the patched model

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.py tb/models/*.v model/*.py)) eco/eco1.patch
ECO1_SOURCE_KEY := $(call content_key,$(ECO1_SOURCE_FILES),)

.PHONY: eco1-source

eco1-source: $(ECO1_DIR)/stamps/source-$(ECO1_SOURCE_KEY)

$(ECO1_DIR)/stamps/source-$(ECO1_SOURCE_KEY): $(ECO1_SOURCE_FILES)
	rm -rf $(ECO1_SRC) $(ECO1_DIR)/stamps/source-*
	mkdir -p $(ECO1_SRC)/tb $(ECO1_DIR)/stamps
	cp -r rtl model $(ECO1_SRC)/
	cp -r tb/*.sv tb/*.py tb/models $(ECO1_SRC)/tb/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/eco1.patch
	python3 $(ECO1_SRC)/tb/gen_vectors.py --out $(ECO1_SRC)/tb/vectors
	touch $@

# the patched RTL through the frozen synthesis settings; its netlist is the
# ECO's reference for equivalence
ECO1_RESULTS := $(FLOW_BUILD)/results/asap7/milarite_stlf/eco1
ECO1_STAMPS := $(FLOW_BUILD)/stamps/eco1
ORFS_ECO1 = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco1,$(ORFS))
ECO1_RTL = $(PROJECT_DIR)/$(ECO1_SRC)/rtl/stlf_pkg.sv \
  $(filter-out %/stlf_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/$(ECO1_SRC)/rtl/*.sv)))
ECO1_SYNTH_KEY := $(call text_key,$(ECO1_SOURCE_KEY) $(SYNTH_KEY))
# The patch's route converged in five to seven iterations (runs eco1_1 and
# eco1_3); the bound keeps a stuck marker from running the router's stock 64.
ECO1_ROUTE_ITERATIONS := 16
ECO1_LAYOUT_KEY := $(call content_key,$(PROJECT_DIR)/eco/eco1_layout.tcl,$(FINISH_KEY) $(ECO1_ROUTE_ITERATIONS))
ECO1_REPAIR_KEY := $(call text_key,$(ECO1_LAYOUT_KEY) $(ECO_KEY))
ECO1_FINISH_KEY := $(call text_key,$(ECO1_REPAIR_KEY) $(FINISH_KEY))

.PHONY: eco1-synth eco1-layout eco1-repair eco1-finish

eco1-synth: $(ECO1_STAMPS)/synth-$(ECO1_SYNTH_KEY)
eco1-layout: $(ECO1_STAMPS)/layout-$(ECO1_LAYOUT_KEY)
eco1-repair: $(ECO1_STAMPS)/repair-$(ECO1_REPAIR_KEY)
eco1-finish: $(ECO1_STAMPS)/finish-$(ECO1_FINISH_KEY)

$(ECO1_STAMPS)/synth-$(ECO1_SYNTH_KEY): $(ECO1_DIR)/stamps/source-$(ECO1_SOURCE_KEY)
	@mkdir -p $(ECO1_STAMPS) && rm -f $(ECO1_STAMPS)/synth-*
	rm -f $(ECO1_RESULTS)/clock_period.txt
	$(ORFS_ECO1) 'VERILOG_FILES=$(ECO1_RTL)' do-yosys-canonicalize do-yosys
	python3 $(PROJECT_DIR)/scripts/shape_list.py --list $(FLOW_BUILD)/shapes/allowed.txt $(ECO1_RESULTS)/1_2_yosys.v
	touch $@

# the patch on release 1.0's final database: new cells placed with every
# other cell locked, the touched nets routed again, fill put back
$(ECO1_STAMPS)/layout-$(ECO1_LAYOUT_KEY): $(STAMPS)/finish-$(FINISH_KEY)
	@mkdir -p $(ECO1_STAMPS) && rm -f $(ECO1_STAMPS)/layout-*
	$(ORFS_ECO1) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1_layout.tcl RUN_LOG_NAME_STEM=5_eco1_layout \
	  ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
	  ECO_START_CHAINS=$(FLOW_RESULTS)/3_3_scan_chains.tsv ECO_ROUTE_CORES=$(ROUTE_CORES) \
	  ECO_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS)
	touch $@

# the flow's routed repair, by threshold-voltage swaps, on the patched database
$(ECO1_STAMPS)/repair-$(ECO1_REPAIR_KEY): $(ECO1_STAMPS)/layout-$(ECO1_LAYOUT_KEY)
	@rm -f $(ECO1_STAMPS)/repair-*
	$(ORFS_ECO1) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS_ECO1) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	touch $@

$(ECO1_STAMPS)/finish-$(ECO1_FINISH_KEY): $(ECO1_STAMPS)/repair-$(ECO1_REPAIR_KEY)
	@rm -f $(ECO1_STAMPS)/finish-*
	$(ORFS_ECO1) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ECO1) do-gds
	touch $@

# hand-off views of release 1.1, from the ECO's database and sign-off parasitics
ECO1_CONFIG := signoff/milarite_stlf_eco1.toml
ECO1_VIEWS_DIR := $(abspath $(ECO1_DIR)/views)
ECO1_SPEF_DIR ?= $(abspath $(SIGNOFF_OUT)/milarite_stlf_eco1/parasitics)

.PHONY: eco1-views eco1-handoff signoff-checks-eco1

eco1-views:
	$(MAKE) views FLOW_VARIANT=eco1 VIEWS_DIR=$(ECO1_VIEWS_DIR) VIEWS_ODB=$(ECO1_RESULTS)/6_final.odb \
	  VIEWS_SPEF_DIR=$(ECO1_SPEF_DIR)

eco1-handoff:
	mkdir -p handoff/eco1
	cp $(addprefix $(ECO1_VIEWS_DIR)/,$(HANDOFF)) handoff/eco1/

# the project's own checks on the ECO's netlist and database
signoff-checks-eco1:
	$(MAKE) scan-shift FLOW_VARIANT=eco1 SCAN_DIR=$(ECO1_DIR)/gatesims/scan SCAN_ODB=$(ECO1_RESULTS)/6_final.odb \
	  SCAN_REPORT=$(ECO1_RESULTS)/eco1_scan_chains.tsv
	$(MAKE) scan-enable-report FLOW_VARIANT=eco1 SCAN_ODB=$(ECO1_RESULTS)/6_final.odb \
	  SCAN_SPEF_DIR=$(SIGNOFF_OUT)/milarite_stlf_eco1/parasitics
	$(MAKE) xcheck XCHECK_RTL=$(ECO1_SRC)/rtl XCHECK_DIR=$(ECO1_DIR)/gatesims/xcheck
	$(MAKE) clock-report FLOW_VARIANT=eco1 CLOCK_ODB=$(ECO1_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO1_RESULTS)/6_final.spef
	$(MAKE) shape-check vt-check FLOW_VARIANT=eco1
	python3 scripts/shape_list.py --list build/flow/shapes/allowed.txt $(ECO1_DIR)/gatesims/scan/6_final.v
	python3 scripts/vt_share.py $(ECO1_DIR)/gatesims/scan/6_final.v
	$(MAKE) floorplan-check PLACED_ODB=$(ECO1_RESULTS)/6_final.odb
