DIRECTED_DIR := build/directed
DIRECTED_TESTS := alloc_count

.PHONY: directed

# the testbench plays the directed runs' vectors from a folder of its own, since it reads tb/vectors/
directed: $(BENCH_BIN)
	rm -rf $(DIRECTED_DIR)
	mkdir -p $(DIRECTED_DIR)/tb/vectors
	python3 tests/directed/gen_directed.py --out $(DIRECTED_DIR)/tb/vectors
	@failed=0; \
	for test in $(DIRECTED_TESTS); do \
	  (cd $(DIRECTED_DIR) && $(abspath $(BENCH_BIN)) +test=$$test +period_ns=$(BENCH_PERIOD_NS)) \
	    > $(DIRECTED_DIR)/$$test.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(DIRECTED_DIR)/$$test.log | tail -1); \
	  printf '%-12s %s\n' $$test "$${result:-BENCH FAIL}"; \
	  [ "$$result" = "BENCH PASS" ] || { failed=1; grep -m 5 MISMATCH $(DIRECTED_DIR)/$$test.log; }; \
	done; \
	exit $$failed
