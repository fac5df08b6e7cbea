# hold cells of a database by the endpoints they serve, timed at the fast
# corner; give HOLD_SPEF, such as the sign-off run's FF.spef, for extracted
# wires, else the database's own estimate is used. HOLD_CELLS_MAX fails the
# target over that count, and HOLD_OUT keeps the lists of cells, endpoints
# and scan links.
HOLD_ODB ?= $(FLOW_RESULTS)/6_final.odb
HOLD_SPEF ?=
HOLD_CELLS_MAX ?=
HOLD_OUT ?= build/hold/$(FLOW_VARIANT)
HOLD_THREADS ?= 4

HOLD = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=$(HOLD_THREADS),$(ORFS)) run \
  RUN_SCRIPT=$(PROJECT_DIR)/scripts/hold_cells.tcl CORNERS=BC \
  HOLD_CELLS_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc

.PHONY: hold-cells hold-cells-bad

hold-cells:
	$(HOLD) RUN_LOG_NAME_STEM=hold_cells HOLD_CELLS_ODB=$(abspath $(HOLD_ODB)) \
	  HOLD_CELLS_SPEF=$(if $(HOLD_SPEF),$(abspath $(HOLD_SPEF))) HOLD_CELLS_MAX=$(HOLD_CELLS_MAX) \
	  HOLD_CELLS_OUT=$(abspath $(HOLD_OUT))

# a maximum of 100 cells, a database that is not there, and the placed
# database, which has no hold cells yet, must each fail
HOLD_PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

hold-cells-bad:
	! $(HOLD) RUN_LOG_NAME_STEM=hold_cells_bad_max HOLD_CELLS_ODB=$(abspath $(HOLD_ODB)) HOLD_CELLS_MAX=100
	grep -q '^HOLD FAIL: [0-9]* hold cells, over the maximum of 100' $(FLOW_LOGS)/hold_cells_bad_max.log
	! $(HOLD) RUN_LOG_NAME_STEM=hold_cells_bad_missing HOLD_CELLS_ODB=$(abspath build/hold/missing.odb)
	grep -q '^HOLD FAIL: database .*/missing.odb is missing' $(FLOW_LOGS)/hold_cells_bad_missing.log
	! $(HOLD) RUN_LOG_NAME_STEM=hold_cells_bad_none HOLD_CELLS_ODB=$(abspath $(HOLD_PLACED_ODB))
	grep -q '^HOLD FAIL: 0 hold cells found, at least 1 expected' $(FLOW_LOGS)/hold_cells_bad_none.log

# leakage at TT and the threshold-voltage mix of a database, such as the routed
# one before the repair stage (5_3_fillcell.odb) and the final one
LEAKAGE_ODB ?= $(FLOW_RESULTS)/6_final.odb
LEAKAGE_TT_LIBS = $$(TC_NLDM_LIB_FILES) $(KIT_LIB)/fakeram_256x64.lib \
  $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: leakage
leakage:
	$(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=1,$(ORFS)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/leakage.tcl \
	  RUN_LOG_NAME_STEM=leakage_$(basename $(notdir $(LEAKAGE_ODB))) CORNERS=TC 'TC_LIB_FILES=$(LEAKAGE_TT_LIBS)' \
	  LEAKAGE_ODB=$(abspath $(LEAKAGE_ODB))

# hold cells by master after the clock tree's repair, the global-route repair
# and in the final database; a missing database or none in the last fails
HOLD_STAGES_DBS ?= $(addprefix $(FLOW_RESULTS)/,4_cts.odb 5_1_grt.odb 6_final.odb)

.PHONY: hold-stages hold-stages-bad
hold-stages:
	HOLD_STAGES_DBS="$(abspath $(HOLD_STAGES_DBS))" openroad -no_init -exit scripts/hold_stages.tcl

hold-stages-bad:
	! $(MAKE) hold-stages HOLD_STAGES_DBS=build/hold/missing.odb
	! $(MAKE) hold-stages HOLD_STAGES_DBS=$(FLOW_RESULTS)/3_place.odb
