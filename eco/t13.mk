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
