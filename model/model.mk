# Reference model and test vectors

MODEL_BUILD := $(BUILD)/model
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -Wall -Wextra
MODEL_SOURCES := model/gen_cases.c model/case_env.c model/occ_model.c
MODEL_HEADERS := model/case_env.h model/occ_model.h
VECTOR_DIR ?= tests/cases

$(MODEL_BUILD)/gen_cases: $(MODEL_SOURCES) $(MODEL_HEADERS)
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_SOURCES)

.PHONY: vectors check-vectors

vectors: $(MODEL_BUILD)/gen_cases
	mkdir -p $(VECTOR_DIR)
	rm -f $(VECTOR_DIR)/*.hex
	$(MODEL_BUILD)/gen_cases $(VECTOR_DIR)

# regenerates into the build folder and compares with the committed files
check-vectors: $(MODEL_BUILD)/gen_cases
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_BUILD)/gen_cases $(MODEL_BUILD)/cases
	@status=0; \
	for f in $(MODEL_BUILD)/cases/*.hex; do \
	  name=$${f##*/}; \
	  if ! cmp -s $$f $(VECTOR_DIR)/$$name; then \
	    echo "check-vectors: $(VECTOR_DIR)/$$name differs from the generator's output"; status=1; \
	  fi; \
	done; \
	for f in $(VECTOR_DIR)/*.hex; do \
	  if [ ! -e $(MODEL_BUILD)/cases/$${f##*/} ]; then \
	    echo "check-vectors: $$f is not made by the generator"; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "check-vectors: $(VECTOR_DIR) matches the generator"; fi; \
	exit $$status
