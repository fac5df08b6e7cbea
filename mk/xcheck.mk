# four-state run of the RTL in Icarus

XCHECK_DIR := build/gatesims/xcheck
XCHECK_RTL ?= rtl
XCHECK_FILES = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_BAD_DIR := $(XCHECK_DIR)/lost_reset

.PHONY: xcheck xcheck-bad

# the log ends in XCHECK PASS or XCHECK FAIL
xcheck:
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s xcheck_tb $(XCHECK_FILES) tb/models/fakeram_256x64.v \
	  $(XCHECK_CELLS) tb/xcheck_tb.sv > $(XCHECK_DIR)/build.log 2>&1 \
	  || (grep -E 'error|Error' $(XCHECK_DIR)/build.log | head -40; exit 1)
	vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  grep -E '^(X at|FIGURE|XCHECK)' $(XCHECK_DIR)/xcheck.log; \
	  [ "$$(grep -E '^XCHECK (PASS|FAIL)' $(XCHECK_DIR)/xcheck.log | tail -1)" = "XCHECK PASS" ]

# a copy with the verdict valid's reset removed must fail on X, not on anything else
xcheck-bad:
	rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/rtl
	cp $(XCHECK_RTL)/*.sv $(XCHECK_BAD_DIR)/rtl/
	patch -s -d $(XCHECK_BAD_DIR) -p1 < tests/cases/xcheck_lost_reset.patch
	! $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(XCHECK_BAD_DIR)/rtl XCHECK_DIR=$(XCHECK_BAD_DIR)
	grep -q '^X at .*rv[01]_valid' $(XCHECK_BAD_DIR)/xcheck.log
