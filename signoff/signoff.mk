# Sign-off of the three levels, the project's own checks and equivalence

-include tools/checks.mk

SIGNOFF_LEVELS := occ_bank occ_sched occ_top occ_top_eco
SIGNOFF_RUNS := $(BUILD)/signoff_runs
SIGNOFF_THREADS ?= $(TOOL_THREADS)

# The flow's targets that rebuild every level to its routed layout, with the
# partitions' views that the top reads
SIGNOFF_FLOW_TARGETS ?= route-occ_bank views-occ_bank route-occ_sched views-occ_sched route-occ_top

# Own checks run on the final layouts; OWN_STAGE=placed runs them on the
# placed ones before routing.
OWN_STAGE ?= final
OWN_CHECKS := flat_timing clock_tree slvt_share utilization keepout scan_shift xprop
own_stage_option = --stage $(OWN_STAGE)
own_env = BUILD=$(BUILD) OWN_THREADS=$(TOOL_THREADS) OWN_ROUTER='$(OWN_ROUTER)' OWN_SIM='$(OWN_SIM)' \
  OWN_SDC_FUNC='$(OWN_SDC_FUNC)' OWN_SDC_SHIFT='$(OWN_SDC_SHIFT)'
signoff_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS)) equiv signoff signoff-runs

$(addprefix own-,$(OWN_CHECKS)): own-%:
	@$(own_env) python3 signoff/scripts/$*.py $(call own_stage_option,$*)

# Every check runs even when an earlier one fails.
own-checks:
	@mkdir -p $(BUILD)/own
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "--- $$check"; \
	  if $(signoff_make) own-$$check OWN_STAGE=$(OWN_STAGE); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$check: FAIL"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

equiv:
	@passed=0; failed=0; \
	for level in $(EQUIV_LEVELS); do \
	  if $(signoff_make) equiv-$$level; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "equiv: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# One whole sign-off run a level, partitions first, since the top's levels
# check reads their verdicts, and the pin-move revision of the top last.
# OPEN counts as passed: its misses are listed in signoff/pending.
signoff-runs:
	@mkdir -p $(SIGNOFF_RUNS)
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "--- signoff $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_RUNS)/$$level \
	    > $(SIGNOFF_RUNS)/$$level.log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_RUNS)/$$level.log | tail -n 1); \
	  echo "$$level: $${verdict:-no verdict, see $(SIGNOFF_RUNS)/$$level.log}"; \
	  case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

signoff:
	$(signoff_make) $(SIGNOFF_FLOW_TARGETS)
	$(signoff_make) eco
	@status=0; \
	$(signoff_make) signoff-runs || status=1; \
	$(signoff_make) own-checks OWN_STAGE=final || status=1; \
	$(signoff_make) eco-own-checks || status=1; \
	$(signoff_make) equiv EQUIV_STAGE=final || status=1; \
	$(signoff_make) eco-equiv || status=1; \
	$(signoff_make) eco-count || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status
