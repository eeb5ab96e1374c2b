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

# Every run of the copy's vectors, the new one among them.
T13_NEW_TEST ?= timeout_write
T13_BENCH_THREADS ?= $(TIMER_BENCH_THREADS)

.PHONY: t13-bench t13-bench-base t13-vectors t13-check

# The silence-timer revision's RTL with the T13 bench, vectors and model, to
# show that the new run fails without the fix.
$(T13_BASE_SRC)/.applied: $(T13_SRC)/.applied
	@rm -rf $(T13_BASE_SRC) && mkdir -p $(T13_BASE_SRC)
	@cp -r $(T13_SRC)/. $(T13_BASE_SRC)/ && rm -rf $(T13_BASE_SRC)/rtl && cp -r $(TIMER_SRC)/rtl $(T13_BASE_SRC)/
	@python3 eco/relocate.py $(T13_BASE_SRC)
	@cp $< $@

t13-bench: $(T13_SRC)/.applied
	@tests=$$(ls $(T13_SRC)/tests/cases/*.meta.hex | sed 's#.*/##; s#\.meta\.hex$$##' | tr '\n' ' '); \
	  case " $$tests " in *" $(T13_NEW_TEST) "*) ;; *) echo "t13-bench: the copy has no $(T13_NEW_TEST) vectors"; exit 1;; esac; \
	  $(MAKE) --no-print-directory -C $(T13_SRC) -f tb/bench.mk bench BUILD=$(abspath $(T13_BUILD)) \
	    BENCH_TESTS="$$tests" BENCH_THREADS=$(T13_BENCH_THREADS)

# The new run on the silence-timer RTL must end on a failed check of the
# bench. A build error or a crash is not taken as that failure.
t13-bench-base: $(T13_BASE_SRC)/.applied
	@$(MAKE) --no-print-directory -C $(T13_BASE_SRC) -f tb/bench.mk bench-build \
	  BUILD=$(abspath $(T13_BUILD)/base) BENCH_THREADS=$(T13_BENCH_THREADS)
	@log=$(T13_BUILD)/base/bench/$(T13_NEW_TEST).log; \
	  $(T13_BUILD)/base/bench/obj/Vocc_tb +test=$(T13_NEW_TEST) +cases=$(abspath $(T13_BASE_SRC))/tests/cases \
	    > $$log 2>&1; code=$$?; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "t13-bench-base: $(T13_NEW_TEST) passes on the silence-timer RTL, so it does not show the fault"; exit 1; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    echo "t13-bench-base: $(T13_NEW_TEST) fails on the silence-timer RTL as it must (exit $$code)"; \
	    grep -m 3 -e '^BENCH FAIL' -e 'mismatch' -e 'ASSERT' $$log | sed 's/^/  /'; \
	  else \
	    echo "t13-bench-base: $(T13_NEW_TEST) ended without a verdict (exit $$code)"; tail -5 $$log; exit 1; \
	  fi

# vectors of the patched generator against the patched copy
t13-vectors: $(T13_SRC)/.applied
	@$(MAKE) --no-print-directory -C $(T13_SRC) -f model/model.mk check-vectors BUILD=$(abspath $(T13_BUILD))

t13-check: t13-vectors t13-bench t13-bench-base
