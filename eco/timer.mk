# Silence-timer revision: patched copy of the sources, its bench and vectors

# The patches apply in name order to a copy of the base sources, so rtl/,
# model/, tb/ and tests/cases/ stay as the base has them. The copy's
# design descriptions and file lists name the copy's files, so that sign-off
# and the bench read the patched sources from the project's root.
TIMER_BUILD ?= $(BUILD)/timer
TIMER_SRC := $(TIMER_BUILD)/src
TIMER_BASE_SRC := $(TIMER_BUILD)/base_src
TIMER_PATCHES := $(sort $(wildcard eco/timer/*.patch))
TIMER_TREES := rtl model tb tests/cases designs
TIMER_INPUTS := $(shell find $(TIMER_TREES) -type f 2>/dev/null) design.json
TIMER_TESTS ?= $(BENCH_TESTS) resend parked pick_heads
TIMER_NEW_TEST ?= resend
TIMER_BENCH_THREADS ?= 2

.PHONY: timer-src timer-bench timer-bench-base timer-vectors timer-check

timer-src: $(TIMER_SRC)/.applied

$(TIMER_SRC)/.applied: $(TIMER_PATCHES) $(TIMER_INPUTS) eco/timer.mk eco/relocate.py
	@test -n "$(TIMER_PATCHES)" || { echo "timer: no patches in eco/timer"; exit 1; }
	@rm -rf $(TIMER_SRC) && mkdir -p $(TIMER_SRC)/tests
	@cp -r rtl model tb designs design.json $(TIMER_SRC)/ && cp -r tests/cases $(TIMER_SRC)/tests/
	@for patch in $(TIMER_PATCHES); do \
	  patch -d $(TIMER_SRC) -p1 --batch --forward --no-backup-if-mismatch -s < $$patch \
	    || { echo "timer: $$patch does not apply"; exit 1; }; \
	  echo "timer: applied $$patch"; \
	done
	@python3 eco/relocate.py $(TIMER_SRC)
	@sha256sum $(TIMER_PATCHES) > $@

# The base RTL with the patched bench, vectors and model, to show that the
# new run fails without the fix.
$(TIMER_BASE_SRC)/.applied: $(TIMER_SRC)/.applied
	@rm -rf $(TIMER_BASE_SRC) && mkdir -p $(TIMER_BASE_SRC)
	@cp -r $(TIMER_SRC)/. $(TIMER_BASE_SRC)/ && rm -rf $(TIMER_BASE_SRC)/rtl && cp -r rtl $(TIMER_BASE_SRC)/
	@python3 eco/relocate.py $(TIMER_BASE_SRC)
	@cp $< $@

# bench in the copy, every test and the new one
timer-bench: $(TIMER_SRC)/.applied
	@$(MAKE) --no-print-directory -C $(TIMER_SRC) -f tb/bench.mk bench BUILD=$(abspath $(TIMER_BUILD)) \
	  BENCH_TESTS="$(TIMER_TESTS)" BENCH_THREADS=$(TIMER_BENCH_THREADS) BENCH_PENDING=$(abspath signoff/pending)

# The new run on the base RTL must end on a failed check of the bench. A
# build error or a crash is not taken as that failure.
timer-bench-base: $(TIMER_BASE_SRC)/.applied
	@$(MAKE) --no-print-directory -C $(TIMER_BASE_SRC) -f tb/bench.mk bench-build \
	  BUILD=$(abspath $(TIMER_BUILD)/base) BENCH_THREADS=$(TIMER_BENCH_THREADS)
	@log=$(TIMER_BUILD)/base/bench/$(TIMER_NEW_TEST).log; \
	  $(TIMER_BUILD)/base/bench/obj/Vocc_tb +test=$(TIMER_NEW_TEST) +cases=$(abspath $(TIMER_BASE_SRC))/tests/cases \
	    > $$log 2>&1; code=$$?; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "timer-bench-base: $(TIMER_NEW_TEST) passes on the base RTL, so it does not show the fault"; exit 1; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    echo "timer-bench-base: $(TIMER_NEW_TEST) fails on the base RTL as it must (exit $$code)"; \
	    grep -m 3 -e '^BENCH FAIL' -e 'mismatch' -e 'ASSERT' $$log | sed 's/^/  /'; \
	  else \
	    echo "timer-bench-base: $(TIMER_NEW_TEST) ended without a verdict (exit $$code)"; tail -5 $$log; exit 1; \
	  fi

# vectors of the patched generator against the patched copy
timer-vectors: $(TIMER_SRC)/.applied
	@$(MAKE) --no-print-directory -C $(TIMER_SRC) -f model/model.mk check-vectors BUILD=$(abspath $(TIMER_BUILD))

timer-check: timer-vectors timer-bench timer-bench-base
