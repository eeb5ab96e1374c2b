# Sign-off of the three levels, the project's own checks and equivalence

-include tools/checks.mk

SIGNOFF_LEVELS := occ_bank occ_sched occ_top occ_top_eco occ_bank_timer occ_sched_timer occ_top_timer \
  occ_bank_900 occ_sched_900 occ_top_900 occ_bank_900_spare occ_sched_900_spare occ_top_900_spare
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
# The make step whose items signoff/pending may list one by one
OWN_STEP ?= own-checks
own_env = BUILD=$(BUILD) OWN_STEP=$(OWN_STEP) OWN_THREADS=$(TOOL_THREADS) OWN_ROUTER='$(OWN_ROUTER)' OWN_SIM='$(OWN_SIM)' \
  OWN_SDC_FUNC='$(OWN_SDC_FUNC)' OWN_SDC_SHIFT='$(OWN_SDC_SHIFT)'
signoff_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS)) own-waiver-selftest equiv signoff signoff-runs

own-waiver-selftest:
	@python3 signoff/scripts/waiver_selftest.py

$(addprefix own-,$(OWN_CHECKS)): own-%:
	@$(own_env) python3 signoff/scripts/$*.py $(call own_stage_option,$*)

# Every check runs even when an earlier one fails.
own-checks:
	@mkdir -p $(BUILD)/own
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "--- $$check"; \
	  if $(signoff_make) own-$$check OWN_STAGE=$(OWN_STAGE) OWN_STEP=$(OWN_STEP); then \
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

# One whole sign-off run a level. A top waits for the runs of its partitions,
# since its levels check reads their verdicts, and the other runs go side by
# side, SIGNOFF_PARALLEL at a time. OPEN counts as passed: its misses are
# listed in signoff/pending.
SIGNOFF_PARALLEL ?= 1
# SIGNOFF_RECORD=1 writes each run's figures into runs/signoff.csv, for a
# release run from a clean checkout.
SIGNOFF_RECORD ?=
signoff_after_occ_top := occ_bank occ_sched
signoff_after_occ_top_eco := occ_bank occ_sched
signoff_after_occ_top_timer := occ_bank_timer occ_sched_timer
signoff_after_occ_top_900 := occ_bank_900 occ_sched_900
signoff_after_occ_top_900_spare := occ_bank_900_spare occ_sched_900_spare
# The scheduler runs go at most two at a time, whatever SIGNOFF_PARALLEL says,
# and the long runs start first. A scheduler run holds about 9 GB and its
# proofs about 10 GB each: two scheduler runs and a top side by side ran out
# of 47 GB, so a machine of that size takes SIGNOFF_PARALLEL=2.
signoff_after_occ_sched_timer := occ_sched
signoff_after_occ_sched_900_spare := occ_sched_900
SIGNOFF_ORDER := occ_sched occ_sched_900 occ_bank occ_bank_900 occ_bank_timer occ_bank_900_spare \
  occ_sched_timer occ_sched_900_spare occ_top occ_top_eco occ_top_900 occ_top_timer occ_top_900_spare

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
$(foreach level,$(SIGNOFF_LEVELS),$(eval signoff-run-$(level): $(addprefix signoff-run-,$(filter $(SIGNOFF_LEVELS),$(signoff_after_$(level))))))
$(addprefix signoff-run-,$(SIGNOFF_LEVELS)): signoff-run-%:
	@echo "--- signoff $*"
	@signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(if $(SIGNOFF_RECORD),--record) --out $(SIGNOFF_RUNS)/$* \
	  > $(SIGNOFF_RUNS)/$*.log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_RUNS)/$*.log | tail -n 1); \
	  echo "$${verdict:-no verdict}" > $(SIGNOFF_RUNS)/$*.verdict; \
	  echo "$*: $${verdict:-no verdict, see $(SIGNOFF_RUNS)/$*.log}"

signoff-runs:
	@mkdir -p $(SIGNOFF_RUNS) && rm -f $(addprefix $(SIGNOFF_RUNS)/,$(addsuffix .verdict,$(SIGNOFF_LEVELS)))
	@$(signoff_make) -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(SIGNOFF_ORDER))
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(cat $(SIGNOFF_RUNS)/$$level.verdict 2>/dev/null); \
	  case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
	  echo "signoff-runs: $$level $${verdict:-no verdict}"; \
	done; \
	exit $$status

# A project check that fails passes make signoff only while its key stands
# in signoff/pending with the figure and the reason.
signoff_step = if $(signoff_make) $(1); then :; \
  elif grep -q '^$(2) ' signoff/pending 2>/dev/null; then echo "$(2): FAIL, listed in signoff/pending"; \
  else status=1; echo "$(2): FAIL"; fi

# The silence-timer revision's ECOs and the spare revision's stages run
# inside the counted steps, so that a stage that does not close leaves the
# other revisions to be signed off and ends the run as FAIL; the grade reads
# only the silence-timer revision's patched sources. The equivalence jobs,
# the change counts and the patched bench read no sign-off report, so they
# run beside the sign-off runs, with their output kept until those end.
SIGNOFF_SIDE_LOG := $(BUILD)/signoff_side.log
signoff:
	$(signoff_make) $(SIGNOFF_FLOW_TARGETS)
	$(signoff_make) eco
	$(signoff_make) -j 2 grade-layout
	@status=0; \
	$(call signoff_step,spare-layout spare-tables,spare-layout); \
	$(call signoff_step,timer-bank timer-sched timer-top,timer-layout); \
	( status=0; \
	  $(call signoff_step,equiv EQUIV_STAGE=final,equiv); \
	  $(call signoff_step,eco-equiv,eco-equiv); \
	  $(call signoff_step,timer-equiv,timer-equiv); \
	  $(call signoff_step,grade-equiv,grade-equiv); \
	  $(call signoff_step,spare-equiv,spare-equiv); \
	  $(call signoff_step,eco-count,eco-count); \
	  $(call signoff_step,timer-eco-count,timer-eco-count); \
	  $(call signoff_step,timer-check,timer-check); \
	  exit $$status ) > $(SIGNOFF_SIDE_LOG) 2>&1 & side=$$!; \
	$(signoff_make) signoff-runs || status=1; \
	$(call signoff_step,own-checks OWN_STAGE=final,own-checks); \
	$(call signoff_step,eco-own-checks,eco-own-checks); \
	$(call signoff_step,timer-own-checks,timer-own-checks); \
	$(call signoff_step,grade-own-checks,grade-own-checks); \
	$(call signoff_step,spare-own-checks,spare-own-checks); \
	$(call signoff_step,spare-coverage,spare-coverage); \
	wait $$side || status=1; \
	echo "--- equivalence, change counts and patched bench, run beside the sign-off runs"; \
	cat $(SIGNOFF_SIDE_LOG); \
	$(call signoff_step,handoff,handoff); \
	$(call signoff_step,handoff-check,handoff-check); \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status
