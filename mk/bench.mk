BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vstlf_tb
BENCH_TESTS := workload flush store_order training ring_regs core_reset random pipe_off core_wait learn_hot hot_replay dead_set
BENCH_RTL := rtl/stlf_pkg.sv $(filter-out rtl/stlf_pkg.sv,$(wildcard rtl/*.sv))
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD_NS := 1.176

.PHONY: vectors sim

vectors:
	python3 tb/gen_vectors.py --out tb/vectors

$(BENCH_BIN): $(BENCH_RTL) tb/stlf_tb.sv tb/models/fakeram_256x64.v
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps -j 4 \
	  -Irtl --Mdir $(BENCH_DIR)/obj -o Vstlf_tb --top-module stlf_tb \
	  $(BENCH_RTL) tb/models/fakeram_256x64.v $(BENCH_CELLS) tb/stlf_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# every run, or only TEST=name; each log ends in BENCH PASS or BENCH FAIL
sim: $(BENCH_BIN)
	@failed=0; \
	for test in $(or $(TEST),$(BENCH_TESTS)); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -1); \
	  printf '%-12s %-10s %6.2f s\n' $$test "$${result:-BENCH FAIL}" $$(echo "$$end - $$start" | bc); \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
