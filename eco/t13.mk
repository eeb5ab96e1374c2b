# Outside the build: runs at commit 76d97ce, whose silence-timer copy the patches were made for
# T13 revision: the silence-timer copy with the TIMEOUT-write patches

# The patches in eco/t13 apply in name order to a copy of the silence-timer
# revision's patched sources, so that copy stays as release 1.3 has it.
T13_BUILD ?= $(BUILD)/t13
T13_SRC := $(T13_BUILD)/src
T13_BASE_SRC := $(T13_BUILD)/base_src
T13_PATCHES := $(sort $(wildcard eco/t13/*.patch))

.PHONY: t13-src

t13-src: $(T13_SRC)/.applied

$(T13_SRC)/.applied: $(TIMER_SRC)/.applied $(T13_PATCHES) eco/t13.mk eco/relocate.py
	@test -n "$(T13_PATCHES)" || { echo "t13: no patches in eco/t13"; exit 1; }
	@rm -rf $(T13_SRC) && mkdir -p $(T13_SRC)
	@cp -r $(TIMER_SRC)/. $(T13_SRC)/ && rm -f $(T13_SRC)/.applied
	@for patch in $(T13_PATCHES); do \
	  patch -d $(T13_SRC) -p1 --batch --forward --no-backup-if-mismatch -s < $$patch \
	    || { echo "t13: $$patch does not apply"; exit 1; }; \
	  echo "t13: applied $$patch"; \
	done
	@python3 eco/relocate.py $(T13_SRC)
	@sha256sum $(T13_PATCHES) > $@

# Every run of the copy's vectors at the bench's default clk period, and the
# runs of the 900 MHz grade at its own period. The new runs time their
# TIMEOUT writes for one period each, and the bench refuses them at another.
T13_NEW_TEST ?= timeout_write
T13_GRADE_TEST ?= timeout_write_900
T13_GRADE_PERIOD ?= 1.111
T13_BENCH_THREADS ?= $(TIMER_BENCH_THREADS)

.PHONY: t13-bench t13-bench-grade t13-bench-base t13-vectors t13-check

# The silence-timer revision's RTL with the T13 bench, vectors and model, to
# show that the new runs fail without the fix.
$(T13_BASE_SRC)/.applied: $(T13_SRC)/.applied
	@rm -rf $(T13_BASE_SRC) && mkdir -p $(T13_BASE_SRC)
	@cp -r $(T13_SRC)/. $(T13_BASE_SRC)/ && rm -rf $(T13_BASE_SRC)/rtl && cp -r $(TIMER_SRC)/rtl $(T13_BASE_SRC)/
	@python3 eco/relocate.py $(T13_BASE_SRC)
	@cp $< $@

t13-bench: $(T13_SRC)/.applied
	@tests=$$(ls $(T13_SRC)/tests/cases/*.meta.hex | sed 's#.*/##; s#\.meta\.hex$$##' | tr '\n' ' '); \
	  for test in $(T13_NEW_TEST) $(T13_GRADE_TEST); do \
	    case " $$tests " in *" $$test "*) ;; *) echo "t13-bench: the copy has no $$test vectors"; exit 1;; esac; \
	  done; \
	  $(MAKE) --no-print-directory -C $(T13_SRC) -f tb/bench.mk bench BUILD=$(abspath $(T13_BUILD)) \
	    BENCH_TESTS="$$(echo " $$tests " | sed 's# $(T13_GRADE_TEST) # #')" BENCH_THREADS=$(T13_BENCH_THREADS)

# Every run at the grade's period on a bench built as sign-off builds it,
# without the probe of the banks' flags, and with each run's plusargs from
# the copy's design description. The run timed for the default period must
# be refused by the bench's period check.
T13_GRADE_BENCH := $(T13_BUILD)/grade/bench

t13-bench-grade: $(T13_SRC)/.applied
	@$(MAKE) --no-print-directory -C $(T13_SRC) -f tb/bench.mk bench-build BUILD=$(abspath $(T13_BUILD)/grade) \
	  BENCH_DEFINES= BENCH_THREADS=$(T13_BENCH_THREADS)
	@passed=0; failed=0; cases=$(abspath $(T13_SRC))/tests/cases; \
	  for test in $$(ls $$cases/*.meta.hex | sed 's#.*/##; s#\.meta\.hex$$##'); do \
	    args=$$(grep -o "+test=$$test [^\"]*" $(T13_SRC)/design.json | head -n 1 | sed "s#^+test=$$test##; s#+cases=[^ ]*##"); \
	    log=$(T13_GRADE_BENCH)/$$test.log; \
	    $(T13_GRADE_BENCH)/obj/Vocc_tb +test=$$test $$args +cases=$$cases +period_ns=$(T13_GRADE_PERIOD) > $$log 2>&1; code=$$?; \
	    verdict=$$(grep -m 1 -e '^BENCH' -e '%Error' $$log); \
	    if [ "$$test" = "$(T13_NEW_TEST)" ]; then \
	      if grep -q '^BENCH FAIL.*timed for a clk period' $$log; then \
	        passed=$$((passed + 1)); printf '%-17s REFUSED %s\n' $$test "$$verdict"; \
	      else \
	        failed=$$((failed + 1)); printf '%-17s FAIL not refused: %s\n' $$test "$$verdict"; \
	      fi; \
	    elif [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	      passed=$$((passed + 1)); printf '%-17s PASS\n' $$test; \
	    else \
	      failed=$$((failed + 1)); printf '%-17s FAIL %s\n' $$test "$$verdict"; \
	    fi; \
	  done; \
	  echo "t13-bench-grade: $$passed as they must at +period_ns=$(T13_GRADE_PERIOD), $$failed not"; \
	  [ $$failed -eq 0 ]

# The new runs on the silence-timer RTL, each at its own period, must end on
# a failed compare of the bench. A build error, a crash or the period check
# is not taken as that failure.
t13-bench-base: $(T13_BASE_SRC)/.applied
	@$(MAKE) --no-print-directory -C $(T13_BASE_SRC) -f tb/bench.mk bench-build \
	  BUILD=$(abspath $(T13_BUILD)/base) BENCH_THREADS=$(T13_BENCH_THREADS)
	@status=0; \
	  for run in "$(T13_NEW_TEST)" "$(T13_GRADE_TEST) +period_ns=$(T13_GRADE_PERIOD)"; do \
	    set -- $$run; test=$$1; shift; \
	    log=$(T13_BUILD)/base/bench/$$test.log; \
	    $(T13_BUILD)/base/bench/obj/Vocc_tb +test=$$test +cases=$(abspath $(T13_BASE_SRC))/tests/cases "$$@" \
	      > $$log 2>&1; code=$$?; \
	    period=$$(grep -m 1 -o 'period [0-9.]* ns' $$log); \
	    if grep -q '^BENCH PASS' $$log; then \
	      echo "t13-bench-base: $$test passes on the silence-timer RTL at $$period, so it does not show the fault"; status=1; \
	    elif grep -q '^BENCH FAIL.*timed for a clk period' $$log; then \
	      echo "t13-bench-base: $$test was refused at $$period"; grep -m 1 '^BENCH FAIL' $$log | sed 's/^/  /'; status=1; \
	    elif grep -q '^BENCH FAIL' $$log; then \
	      echo "t13-bench-base: $$test fails on the silence-timer RTL at $$period as it must (exit $$code)"; \
	      grep -m 3 -e '^BENCH FAIL' -e 'mismatch' -e 'ASSERT' $$log | sed 's/^/  /'; \
	    else \
	      echo "t13-bench-base: $$test ended without a verdict (exit $$code)"; tail -5 $$log; status=1; \
	    fi; \
	  done; \
	  exit $$status

# vectors of the patched generator against the patched copy
t13-vectors: $(T13_SRC)/.applied
	@$(MAKE) --no-print-directory -C $(T13_SRC) -f model/model.mk check-vectors BUILD=$(abspath $(T13_BUILD))

t13-check: t13-vectors t13-bench t13-bench-grade t13-bench-base

# Design descriptions of the 900 MHz grade for the T13 copy, written as
# flow/grade.mk writes the silence-timer copy's. The metal-only revision's
# sign-off configurations name them.
T13_GRADE_DESIGNS := $(T13_BUILD)/grade_900

$(T13_GRADE_DESIGNS)/.written: $(T13_SRC)/.applied flow/grade_design.py $(wildcard constraints/occ_*_900.func.sdc) \
    $(wildcard flow/settings/grade_900/occ_*.toml)
	@rm -rf $(T13_GRADE_DESIGNS)
	@python3 flow/grade_design.py $(T13_SRC) $(T13_GRADE_DESIGNS) --period-ns $(GRADE_PERIOD_NS) \
	  --sdc 'constraints/{top}_900.func.sdc' \
	  --config '$(GRADE_SETTINGS)/{top}.toml' > /dev/null
	@touch $@

.PHONY: t13-grade-designs
t13-grade-designs: $(T13_GRADE_DESIGNS)/.written
