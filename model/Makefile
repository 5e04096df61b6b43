# ============================================================================
# Makefile  Build and check the protocol models with rumur
# ============================================================================

MODEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR  ?= $(abspath $(MODEL_DIR)/../build/model)
THREADS    ?= 4
TIME_LIMIT ?= 300

RUMUR      ?= rumur
CC         ?= cc
CFLAGS     := -O2 -mcx16

MODELS     := ha_messages ha_pipeline

.PHONY: all clean FORCE
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD_DIR)/%.pass)

$(BUILD_DIR)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(BUILD_DIR)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error and timeout gives 124 past the
# limit, so either one stops make. The summary line is checked as well.
$(BUILD_DIR)/%.pass: $(BUILD_DIR)/% FORCE
	@echo "checking $* (limit $(TIME_LIMIT) s, $(THREADS) threads)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "cover|states, .* rules fired" $(BUILD_DIR)/$*.log; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$*: FAILED, time limit reached"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -A2 "error trace for" $(BUILD_DIR)/$*.log; \
	  echo "$*: FAILED, see $(BUILD_DIR)/$*.log"; exit 1; \
	fi; \
	grep -q "No error found" $(BUILD_DIR)/$*.log || { echo "$*: FAILED, no verdict"; exit 1; }; \
	echo "$*: passed"
	@touch $@

FORCE:

clean:
	rm -rf $(BUILD_DIR)
