# Testbench: one Verilator build of the RTL and bench, then every test on it

BENCH_DIR ?= $(BUILD)/bench
BENCH_RTL ?= rtl/occ_top.f
BENCH_CASES ?= tests/cases
BENCH_THREADS ?= 2
BENCH_TESTS ?= workload latency reset_clk reset_reg reset_both revoke degree credit slots refill regs collide
BENCH_SOURCES := $(shell cat $(BENCH_RTL) 2>/dev/null) tb/occ_tb_cells.sv tb/occ_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/Vocc_tb

.PHONY: bench bench-build bench-poppy

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module occ_tb \
	  -Mdir $(BENCH_DIR)/obj -j $(BENCH_THREADS) -f $(BENCH_RTL) tb/occ_tb_cells.sv tb/occ_tb.sv \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when it exits cleanly, prints no failure and ends on BENCH PASS.
bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  $(BENCH_BIN) +test=$$test +cases=$(BENCH_CASES) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  figure=$$(grep '^FIGURE ' $$log | tr '\n' ' '); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    passed=$$((passed + 1)); printf '%-12s PASS %s\n' $$test "$$figure"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-12s FAIL %s\n' $$test "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || echo "$$last")"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# One test in the four-state simulator; SIM_RUN comes from the tools include.
bench-poppy:
	$(if $(TEST),,$(error usage: make bench-poppy TEST=name))
	$(if $(value SIM_RUN),,$(error SIM_RUN is not defined; see tools/))
	$(call SIM_RUN,occ_tb,$(BENCH_RTL),tb/occ_tb_cells.sv tb/occ_tb.sv,+test=$(TEST) +cases=$(BENCH_CASES))
