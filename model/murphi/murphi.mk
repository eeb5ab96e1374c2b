# Protocol models in Murphi, checked with rumur

BUILD ?= build
MURPHI_DIR := model/murphi
MURPHI_BUILD := $(BUILD)/murphi
MURPHI_THREADS ?= 2
MURPHI_TIMEOUT ?= 300
RUMUR_FLAGS := --threads $(MURPHI_THREADS) --deadlock-detection stuck \
	--set-capacity 1073741824 --pack-state off --quiet
MURPHI_CC := gcc -O2 -mcx16

# Each run is a model with some of its constants overridden.
MURPHI_RUNS := messages_three messages_five messages_abort \
	pipeline_window pipeline_degree pipeline_grants pipeline_list pipeline_deep pipeline_revoke \
	pipeline_reopen

messages_three_MODEL := messages
messages_three_SET := NETWORK=1
messages_five_MODEL := messages
messages_five_SET := SLOTS=5 DEPTH=3 ONE_SHOT=true FIRST_WAVE=2 NETWORK=1 DEGREE_MIN=2 TIMEOUT=0
messages_abort_MODEL := messages
messages_abort_SET := ABORTS=true NETWORK=1 DEGREE_MIN=2 TIMEOUT=0

pipeline_window_MODEL := pipeline
pipeline_window_SET := SLOTS=1 WINDOW=2 LENGTH_MIN=3 LENGTH_MAX=4 OPENS=2 REVOKES=1
pipeline_degree_MODEL := pipeline
pipeline_degree_SET := SLOTS=2 WINDOW=2 LENGTH_MIN=3 LENGTH_MAX=4 OPENS=1 TIMEOUT=0 GREEDY_CREDITS=true
pipeline_grants_MODEL := pipeline
pipeline_grants_SET := SLOTS=2 OPENS=1 REVOKES=1 GREEDY_CREDITS=true PROGRESS=false
pipeline_list_MODEL := pipeline
pipeline_list_SET := OPENS=1 FIXED_LENGTHS=true GREEDY_CREDITS=true DEGREE_MIN=2 TIMEOUT=0
pipeline_deep_MODEL := pipeline
pipeline_deep_SET := DEPTH=3 OPENS=1 FIXED_LENGTHS=true GREEDY_CREDITS=true DEGREE_MIN=2 TIMEOUT=0 \
	PROGRESS=false
pipeline_revoke_MODEL := pipeline
pipeline_revoke_SET := SLOTS=2 SENDERS=1 OPENS=1 REVOKES=1 GREEDY_CREDITS=true DEGREE_MIN=2
pipeline_reopen_MODEL := pipeline
pipeline_reopen_SET := SLOTS=2 REOPEN=true OPENS=3 TIMEOUT=0 GREEDY_CREDITS=true DEGREE_MAX=1 \
	TABLE=1 CREDITS=1 HOST_GAP=6 FIXED_LENGTHS=true

.PHONY: model model-clean murphi-always
# The verifiers are compiled two at a time and then run one after the other,
# each on its own threads.
model:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(MURPHI_THREADS) \
	  $(foreach run,$(MURPHI_RUNS),$(MURPHI_BUILD)/$(run).bin)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 \
	  $(foreach run,$(MURPHI_RUNS),$(MURPHI_BUILD)/$(run).log)
	@for run in $(MURPHI_RUNS); do \
	  printf '%-18s %s\n' $$run "$$(grep -E '^[[:space:]]+[0-9]+ states' $(MURPHI_BUILD)/$$run.log | tr -s ' \t' ' ')"; \
	done

# Constants are overridden by rewriting their line, so a model keeps each
# constant on a line of its own. The copy is rewritten on every call but
# replaced only when it changes, so that a changed override rebuilds it.
$(MURPHI_BUILD)/%.m: murphi-always
	@mkdir -p $(MURPHI_BUILD)
	sed -e '' $(foreach kv,$($*_SET),-e 's/^  $(firstword $(subst =, ,$(kv))): .*;/  $(subst =,: ,$(kv));/') \
	  $(MURPHI_DIR)/$($*_MODEL).m > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -o $@ $< -lpthread

# The verifier exits non-zero on a violation, and the log keeps its trace.
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.bin
	timeout $(MURPHI_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@

.PRECIOUS: $(MURPHI_BUILD)/%.m $(MURPHI_BUILD)/%.c $(MURPHI_BUILD)/%.bin

murphi-always:

model-clean:
	rm -rf $(MURPHI_BUILD)
