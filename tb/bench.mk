# Testbench: one Verilator build of the RTL and bench, then every test on it

BENCH_DIR ?= $(BUILD)/bench
BENCH_RTL ?= rtl/occ_top.f
BENCH_CASES ?= tests/cases
BENCH_THREADS ?= 2
BENCH_TESTS ?= workload latency reset_clk reset_reg reset_both revoke degree credit slots refill regs collide grant_close revoke_leave window_open record_lift silent_five silent_four revoke_many
BENCH_SOURCES := $(shell cat $(BENCH_RTL) 2>/dev/null) tb/occ_tb_cells.sv tb/occ_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/Vocc_tb

# The project's runs also check the scheduler's revoked set from inside the top.
BENCH_DEFINES := +define+OCC_TB_TABLE_PROBE

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module occ_tb \
	  -Mdir $(BENCH_DIR)/obj -j $(BENCH_THREADS) $(BENCH_DEFINES) -f $(BENCH_RTL) tb/occ_tb_cells.sv tb/occ_tb.sv \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when it exits cleanly, prints no failure and ends on BENCH PASS.
# A failing run whose row bench:NAME stands in signoff/pending is a listed
# miss; a listed run that passes fails the bench, so that its row goes.
BENCH_PENDING ?= signoff/pending
bench: $(BENCH_BIN)
	@passed=0; failed=0; listed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  $(BENCH_BIN) +test=$$test +cases=$(BENCH_CASES) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  figure=$$(grep '^FIGURE ' $$log | tr '\n' ' '); \
	  pending=$$(grep -c "^bench:$$test " $(BENCH_PENDING) 2>/dev/null); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    if [ "$${pending:-0}" -gt 0 ]; then \
	      failed=$$((failed + 1)); printf '%-12s PASS, but listed in %s\n' $$test $(BENCH_PENDING); \
	    else \
	      passed=$$((passed + 1)); printf '%-12s PASS %s\n' $$test "$$figure"; \
	    fi; \
	  else \
	    reason="$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || echo "$$last")"; \
	    if [ "$${pending:-0}" -gt 0 ]; then \
	      listed=$$((listed + 1)); printf '%-12s FAIL, listed in %s: %s\n' $$test $(BENCH_PENDING) "$$reason"; \
	    else \
	      failed=$$((failed + 1)); printf '%-12s FAIL %s\n' $$test "$$reason"; \
	    fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$listed listed misses, $$failed failed"; \
	[ $$failed -eq 0 ]

# One test in the four-state simulator; SIM_RUN comes from the tools include.
bench-four-state:
	$(if $(TEST),,$(error usage: make bench-four-state TEST=name))
	$(if $(value SIM_RUN),,$(error SIM_RUN is not defined; see tools/))
	$(call SIM_RUN,occ_tb,$(BENCH_RTL),tb/occ_tb_cells.sv tb/occ_tb.sv,+test=$(TEST) +cases=$(BENCH_CASES))
