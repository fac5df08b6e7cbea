# scan shift of the stitched netlist in Verilator; give SCAN_ODB for another database, such as the final one.
# The chain report is the one beside that database for its stage: the stitch after global placement up to
# the placed database, the order by clock leaf from the clock tree on.

SCAN_DIR := build/gatesims/scan
SCAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_REPORT ?= $(dir $(SCAN_ODB))$(if $(filter 1_% 2_% 3_%,$(notdir $(SCAN_ODB))),3_3,4_cts)_scan_chains.tsv
SCAN_NETLIST := $(SCAN_DIR)/$(basename $(notdir $(SCAN_ODB))).v
SCAN_THREADS ?= 3

.PHONY: scan-shift scan-shift-bad

$(SCAN_NETLIST): $(SCAN_ODB)
	@mkdir -p $(SCAN_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(OPENROAD) -no_init -exit > $(SCAN_DIR)/write_netlist.log 2>&1

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $< --chains $(SCAN_REPORT) --build $(SCAN_DIR)/$(basename $(notdir $<)) \
	  --threads $(SCAN_THREADS)

# two links swapped between chains 3 and 7, and scan_in[5] cut: each must fail on its own chains.
# Then the good netlist with three clock-free cycles after a change of scan_en instead of four,
# and with scan_en changed on the core_clk edge: each must fail the scan_en assertion.
scan-shift-bad: $(SCAN_NETLIST)
	python3 tests/cases/scan_faults.py $< $(SCAN_REPORT) $(SCAN_DIR)/faults
	python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/faults/swapped_links.v --chains $(SCAN_REPORT) \
	  --build $(SCAN_DIR)/swapped_links --threads $(SCAN_THREADS) > $(SCAN_DIR)/swapped_links.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/swapped_links.log; [ $$status -ne 0 ]
	grep -q '^CHAIN 3 .*FAIL' $(SCAN_DIR)/swapped_links.log && grep -q '^CHAIN 7 .*FAIL' $(SCAN_DIR)/swapped_links.log
	python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/faults/cut_scan_in.v --chains $(SCAN_REPORT) \
	  --build $(SCAN_DIR)/cut_scan_in --threads $(SCAN_THREADS) > $(SCAN_DIR)/cut_scan_in.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/cut_scan_in.log; [ $$status -ne 0 ]
	grep -q '^CHAIN 5 .*FAIL' $(SCAN_DIR)/cut_scan_in.log
	python3 scripts/scan_shift.py --netlist $< --chains $(SCAN_REPORT) --build $(SCAN_DIR)/$(basename $(notdir $<)) \
	  --threads $(SCAN_THREADS) --plusarg +scan_en_quiet=3 > $(SCAN_DIR)/scan_en_quiet.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/scan_en_quiet.log; [ $$status -ne 0 ]
	grep -q '^SCAN_EN FAIL: core_clk edge 4 after a change' $(SCAN_DIR)/scan_en_quiet.log
	! grep -q '^CHAIN .*FAIL' $(SCAN_DIR)/scan_en_quiet.log
	python3 scripts/scan_shift.py --netlist $< --chains $(SCAN_REPORT) --build $(SCAN_DIR)/$(basename $(notdir $<)) \
	  --threads $(SCAN_THREADS) --plusarg +scan_en_delay=0 > $(SCAN_DIR)/scan_en_edge.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/scan_en_edge.log; [ $$status -ne 0 ]
	grep -q '^SCAN_EN FAIL: scan_en changed at .* on a clock edge' $(SCAN_DIR)/scan_en_edge.log

# arrival and slew of the scan_en tree at every enable pin of SCAN_ODB against the five core
# cycles of its multicycle, one corner to a session; give SCAN_SPEF_DIR, a folder with SS.spef
# and FF.spef such as the sign-off run's parasitics, for extracted wires, else the database's
# own estimate is used
SCAN_SPEF_DIR ?=
SCAN_ENABLE_BUDGET ?=
SCAN_ENABLE = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_enable_report.tcl \
  SCAN_ENABLE_ODB=$(abspath $(SCAN_ODB)) SCAN_ENABLE_SDC=$(PROJECT_DIR)/flow/constraints/func.sdc

.PHONY: scan-enable-report scan-enable-report-bad

scan-enable-report: $(SCAN_ODB)
	$(SCAN_ENABLE) RUN_LOG_NAME_STEM=scan_enable_ss CORNERS=WC SCAN_ENABLE_BUDGET=$(SCAN_ENABLE_BUDGET) \
	  SCAN_ENABLE_SPEF=$(if $(SCAN_SPEF_DIR),$(abspath $(SCAN_SPEF_DIR))/SS.spef)
	$(SCAN_ENABLE) RUN_LOG_NAME_STEM=scan_enable_ff CORNERS=BC SCAN_ENABLE_BUDGET=$(SCAN_ENABLE_BUDGET) \
	  SCAN_ENABLE_SPEF=$(if $(SCAN_SPEF_DIR),$(abspath $(SCAN_SPEF_DIR))/FF.spef)

# a budget of 100 ps must fail at SS
scan-enable-report-bad: $(SCAN_ODB)
	! $(SCAN_ENABLE) RUN_LOG_NAME_STEM=scan_enable_bad CORNERS=WC SCAN_ENABLE_BUDGET=100 \
	  SCAN_ENABLE_SPEF=$(if $(SCAN_SPEF_DIR),$(abspath $(SCAN_SPEF_DIR))/SS.spef)
	grep -q '^SCAN_EN SS FAIL: .* pins miss the budget of 100 ps' $(FLOW_LOGS)/scan_enable_bad.log
