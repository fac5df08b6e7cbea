# the five worst setup paths at SS and hold paths at FF of each mode, one
# corner and mode to a session, as tables for a run record. PATHS_SPEF_DIR is
# the sign-off run's parasitics folder as make signoff writes it; give it
# empty to time on the flow's own estimate instead.
PATHS_ODB ?= $(FLOW_RESULTS)/6_final.odb
PATHS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics/parasitics
PATHS_SPEF_SS ?= SS.spef
PATHS_SPEF_FF ?= FF.spef
PATHS_OUT ?= build/paths

PATHS = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=1,$(ORFS)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/worst_paths.tcl \
  PATHS_ODB=$(abspath $(PATHS_ODB))
paths_session = $(PATHS) RUN_LOG_NAME_STEM=paths_$(1)_$(2) CORNERS=$(3) PATHS_MODE=$(1) \
  PATHS_SDC=$(PROJECT_DIR)/flow/constraints/$(1).sdc PATHS_OUT=$(abspath $(PATHS_OUT)) \
  PATHS_SPEF=$(if $(PATHS_SPEF_DIR),$(abspath $(PATHS_SPEF_DIR))/$(4))
PATHS_TABLES := $(foreach mode,func shift,$(foreach corner,ss ff,$(PATHS_OUT)/$(mode)_$(corner).rst))

.PHONY: worst-paths worst-paths-bad

worst-paths:
	rm -f $(PATHS_TABLES) $(PATHS_OUT)/worst_paths.rst
	$(call paths_session,func,ss,WC,$(PATHS_SPEF_SS))
	$(call paths_session,func,ff,BC,$(PATHS_SPEF_FF))
	$(call paths_session,shift,ss,WC,$(PATHS_SPEF_SS))
	$(call paths_session,shift,ff,BC,$(PATHS_SPEF_FF))
	for table in $(PATHS_TABLES); do cat $$table; echo; done > $(PATHS_OUT)/worst_paths.rst

# a SPEF that is not there, and one with a single net, must each stop the session
PATHS_BAD := $(abspath $(PATHS_OUT))/bad
paths_bad = ! $(PATHS) RUN_LOG_NAME_STEM=paths_bad_$(1) CORNERS=WC PATHS_MODE=func \
  PATHS_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc PATHS_OUT=$(PATHS_BAD) PATHS_SPEF=$(PATHS_BAD)/$(2)

worst-paths-bad:
	mkdir -p $(PATHS_BAD)
	rm -f $(PATHS_BAD)/missing.spef
	printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "milarite_stlf"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' \
	  '*VERSION ""' '*DESIGN_FLOW ""' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' '*T_UNIT 1 PS' \
	  '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 HENRY' '*D_NET core_clk 0.1' '*END' > $(PATHS_BAD)/one_net.spef
	$(call paths_bad,missing,missing.spef)
	grep -q '^PATHS FAIL: func SS: SPEF .*/missing.spef is missing' $(FLOW_LOGS)/paths_bad_missing.log
	$(call paths_bad,one_net,one_net.spef)
	grep -q '^PATHS FAIL: func SS: [0-9]* loaded nets have no parasitics in one_net.spef' $(FLOW_LOGS)/paths_bad_one_net.log
