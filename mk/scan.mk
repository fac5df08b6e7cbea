# scan shift of the stitched netlist in Verilator; give SCAN_ODB for another database, such as the final one

SCAN_DIR := build/gatesims/scan
SCAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_REPORT ?= $(FLOW_RESULTS)/3_3_scan_chains.tsv
SCAN_NETLIST := $(SCAN_DIR)/$(basename $(notdir $(SCAN_ODB))).v
SCAN_THREADS ?= 3

.PHONY: scan-shift scan-shift-bad

$(SCAN_NETLIST): $(SCAN_ODB)
	@mkdir -p $(SCAN_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(OPENROAD) -no_init -exit > $(SCAN_DIR)/write_netlist.log 2>&1

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $< --chains $(SCAN_REPORT) --build $(SCAN_DIR)/$(basename $(notdir $<)) \
	  --threads $(SCAN_THREADS)

# two links swapped between chains 3 and 7, and scan_in[5] cut: each must fail on its own chains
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
