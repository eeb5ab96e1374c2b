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
CI_THREADS ?= 8
CI_SIGNOFF = signoff run -j $(CI_THREADS)
CI_FUNCTION := lock,design,bench,coverage,mutants

ci_step = printf '%s\n' "--- $(1)"; if $(2); then echo "$(1): PASS" >> $(CI_DIR)/results; \
  else echo "$(1): FAIL" >> $(CI_DIR)/results; fi

# The scheduler is the main partition: its placed netlist is the one proved
# equal to the RTL. The top's early check reads the partitions' views, so
# the partitions are routed too. The silence-timer revision's patches must
# apply, and its new bench run must pass on the patched RTL and fail on the
# base RTL. The spare fabric's scripts and the own checks' item waivers run on
# their small cases.
.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(call ci_step,vectors,$(MAKE) --no-print-directory check-vectors)
	@$(call ci_step,function,$(CI_SIGNOFF) signoff/occ_top.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function)
	@$(call ci_step,timer-vectors,$(MAKE) --no-print-directory timer-vectors)
	@$(call ci_step,timer-fixed,$(MAKE) --no-print-directory timer-bench TIMER_TESTS=$(TIMER_NEW_TEST) TIMER_BENCH_THREADS=$(CI_THREADS))
	@$(call ci_step,timer-unfixed,$(MAKE) --no-print-directory timer-bench-base TIMER_BENCH_THREADS=$(CI_THREADS))
	@$(call ci_step,spare-selftests,$(MAKE) --no-print-directory spare-coverage-selftest spare-table-selftest \
	  spare-equiv-selftest)
	@$(call ci_step,waiver-selftest,$(MAKE) --no-print-directory own-waiver-selftest)
	@$(call ci_step,place,$(MAKE) --no-print-directory place-occ_bank place-occ_sched)
	@$(call ci_step,placed-gate,$(call router_env,occ_sched) FLOW_DB=$(FLOW_BUILD)/occ_sched/5_placed.odb \
	  $(call PNR_RUN,flow/check_placed.tcl,$(CI_DIR)/check_placed.log) > /dev/null \
	  && grep -E '^(PASS|FAIL)' $(CI_DIR)/check_placed.log)
	@$(call ci_step,floorplan,$(MAKE) --no-print-directory check-floorplan-occ_sched)
	@$(call ci_step,equiv,$(MAKE) --no-print-directory equiv-occ_sched EQUIV_STAGE=placed)
	@$(call ci_step,early-bank,$(CI_SIGNOFF) signoff/occ_bank.toml --early $(FLOW_BUILD)/occ_bank/placed.def --out $(CI_DIR)/early_bank)
	@$(call ci_step,early-sched,$(CI_SIGNOFF) signoff/occ_sched.toml --early $(FLOW_BUILD)/occ_sched/placed.def --out $(CI_DIR)/early_sched)
	@$(call ci_step,views,$(MAKE) --no-print-directory views-occ_bank views-occ_sched synth-occ_top)
	@$(call ci_step,early-top,$(CI_SIGNOFF) signoff/occ_top.toml --early $(FLOW_BUILD)/occ_top/synth.v --out $(CI_DIR)/early_top)
	@cat $(CI_DIR)/results
	@passed=$$(grep -c ': PASS' $(CI_DIR)/results); failed=$$(grep -c ': FAIL' $(CI_DIR)/results); \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
