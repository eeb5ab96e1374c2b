# Basella-OCC build
SHELL := /bin/bash
BUILD ?= build

.PHONY: all
all: bench

-include tools/tools.mk
-include model/model.mk
-include model/murphi/murphi.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/handoff.mk
-include eco/timer.mk
-include flow/eco_timer.mk
-include flow/timer_top.mk
-include flow/grade.mk
-include flow/grade_spare.mk
-include flow/spare.mk
-include signoff/signoff.mk

# Checks run on every landing, in about 20 minutes
CI_DIR := $(BUILD)/ci
CI_THREADS ?= 7
CI_SIGNOFF = signoff run -j $(CI_THREADS)
CI_FUNCTION := lock,design,bench,coverage,mutants

# Two lanes run side by side, each with its own log and results
ci_step = printf '%s\n' "--- $(2)"; if $(3); then echo "$(2): PASS" >> $(CI_DIR)/$(1).results; \
  else echo "$(2): FAIL" >> $(CI_DIR)/$(1).results; fi

# The scheduler is the main partition: its placed netlist is the one proved
# equal to the RTL. The top's early check reads the partitions' views, so
# the partitions are routed too. The silence-timer revision's patches must
# apply, and its new bench run must pass on the patched RTL and fail on the
# base RTL. The spare fabric's scripts and the own checks' item waivers run on
# their small cases.
.PHONY: ci ci-function ci-layout
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j 2 ci-function ci-layout
	@for lane in function layout; do echo "=== lane $$lane"; cat $(CI_DIR)/$$lane.log; done
	@cat $(CI_DIR)/function.results $(CI_DIR)/layout.results | tee $(CI_DIR)/results
	@passed=$$(grep -c ': PASS' $(CI_DIR)/results); failed=$$(grep -c ': FAIL' $(CI_DIR)/results); \
	  echo "$$passed passed, $$failed failed"; [ $$passed -eq 15 ] && [ $$failed -eq 0 ]

ci-function:
	@: > $(CI_DIR)/function.results
	@{ $(call ci_step,function,vectors,$(MAKE) --no-print-directory check-vectors); \
	  $(call ci_step,function,function,$(CI_SIGNOFF) signoff/occ_top.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function); \
	  $(call ci_step,function,timer-vectors,$(MAKE) --no-print-directory timer-vectors); \
	  $(call ci_step,function,timer-fixed,$(MAKE) --no-print-directory timer-bench TIMER_TESTS=$(TIMER_NEW_TEST) TIMER_BENCH_THREADS=$(CI_THREADS)); \
	  $(call ci_step,function,timer-unfixed,$(MAKE) --no-print-directory timer-bench-base TIMER_BENCH_THREADS=$(CI_THREADS)); \
	  $(call ci_step,function,spare-selftests,$(MAKE) --no-print-directory spare-coverage-selftest spare-table-selftest spare-equiv-selftest); \
	  $(call ci_step,function,waiver-selftest,$(MAKE) --no-print-directory own-waiver-selftest); \
	} > $(CI_DIR)/function.log 2>&1

ci-layout:
	@: > $(CI_DIR)/layout.results
	@{ $(call ci_step,layout,place,$(MAKE) --no-print-directory place-occ_bank place-occ_sched TOOL_THREADS=$(CI_THREADS)); \
	  $(call ci_step,layout,placed-gate,$(call router_env,occ_sched) FLOW_DB=$(FLOW_BUILD)/occ_sched/5_placed.odb \
	    $(call PNR_RUN,flow/check_placed.tcl,$(CI_DIR)/check_placed.log) > /dev/null \
	    && grep -E '^(PASS|FAIL)' $(CI_DIR)/check_placed.log); \
	  $(call ci_step,layout,floorplan,$(MAKE) --no-print-directory check-floorplan-occ_sched); \
	  $(call ci_step,layout,equiv,$(MAKE) --no-print-directory equiv-occ_sched EQUIV_STAGE=placed TOOL_THREADS=$(CI_THREADS)); \
	  $(call ci_step,layout,early-bank,$(CI_SIGNOFF) signoff/occ_bank.toml --early $(FLOW_BUILD)/occ_bank/placed.def --out $(CI_DIR)/early_bank); \
	  $(call ci_step,layout,early-sched,$(CI_SIGNOFF) signoff/occ_sched.toml --early $(FLOW_BUILD)/occ_sched/placed.def --out $(CI_DIR)/early_sched); \
	  $(call ci_step,layout,views,$(MAKE) --no-print-directory views-occ_bank views-occ_sched synth-occ_top TOOL_THREADS=$(CI_THREADS)); \
	  $(call ci_step,layout,early-top,$(CI_SIGNOFF) signoff/occ_top.toml --early $(FLOW_BUILD)/occ_top/synth.v --out $(CI_DIR)/early_top); \
	} > $(CI_DIR)/layout.log 2>&1
