# ============================================================================
# Makefile  Build and check the protocol models with rumur
# ============================================================================

MODEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR  ?= $(abspath $(MODEL_DIR)/../build/model)
THREADS    := 2
TIME_LIMIT ?= 300

RUMUR      ?= rumur
CC         ?= cc
CFLAGS     := -O2 -mcx16

MODELS     := ha_messages ha_pipeline ha_aw_order

# Each finding is a model constant set to its failing value, with the error
# that the verifier must then report
FINDINGS := read_once_unique_only no_integration_rule stale_write_updates \
            eviction_joins_chain no_same_cycle_wake aw_pass_other_line \
            no_copyback_issue_rule

read_once_unique_only.model := ha_messages
read_once_unique_only.set   := READ_ONCE_SNOOPS_SHARED false
read_once_unique_only.error := memory gave stale line data

no_integration_rule.model   := ha_messages
no_integration_rule.set     := INTEGRATION_RULE false
no_integration_rule.error   := snoop gave stale line data

stale_write_updates.model   := ha_messages
stale_write_updates.set     := STALE_WRITE_UPDATES_DIRECTORY true
stale_write_updates.error   := invariant "directory includes every cached copy" failed

eviction_joins_chain.model  := ha_pipeline
eviction_joins_chain.set    := EVICTION_JOINS_CHAIN true
eviction_joins_chain.error  := request completes ahead of an older request

no_same_cycle_wake.model    := ha_pipeline
no_same_cycle_wake.set      := WAKE_ALLOCATED_SUCCESSOR false
no_same_cycle_wake.error    := deadlock

aw_pass_other_line.model    := ha_aw_order
aw_pass_other_line.set      := AW_PASS_ANY_LINE false
aw_pass_other_line.error    := deadlock

no_copyback_issue_rule.model := ha_aw_order
no_copyback_issue_rule.set   := COPYBACK_ISSUE_RULE false
no_copyback_issue_rule.error := deadlock

.PHONY: all models findings clean FORCE
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

all: models findings

models: $(MODELS:%=$(BUILD_DIR)/%.pass)

findings: $(FINDINGS:%=$(BUILD_DIR)/findings/%.failed)

# ============================================================================
# Verifiers
# ============================================================================

$(BUILD_DIR)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(dir $@)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD_DIR)/findings/%.c: $(BUILD_DIR)/findings/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Models must pass
# ============================================================================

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

# ============================================================================
# Findings must fail
# ============================================================================

# The edit is checked, because a sed that matches nothing would leave the
# passing model and the finding would then fail for the wrong reason.
$(BUILD_DIR)/findings/%.m: $(MODEL_DIR)/$$($$*.model).m
	@mkdir -p $(dir $@)
	sed -E 's/^( *$(word 1,$($*.set)): *)[a-z]+;/\1$(word 2,$($*.set));/' $< > $@
	@grep -Eq '^ *$(word 1,$($*.set)): *$(word 2,$($*.set));' $@ \
	  || { echo "$*: FAILED, $(word 1,$($*.set)) not found in $<"; rm -f $@; exit 1; }

$(BUILD_DIR)/findings/%.failed: $(BUILD_DIR)/findings/% FORCE
	@echo "checking finding $* ($($*.set) in $($*.model))"
	@timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/findings/$*.log 2>&1; status=$$?; \
	grep -E "states, .* rules fired" $(BUILD_DIR)/findings/$*.log; \
	if [ $$status -ne 1 ]; then \
	  echo "$*: FAILED, exit $$status where the verifier must report an error"; exit 1; \
	fi; \
	grep -F -q '$($*.error)' $(BUILD_DIR)/findings/$*.log \
	  || { echo "$*: FAILED, error is not '$($*.error)'"; exit 1; }; \
	echo '$*: fails as expected ($($*.error))'
	@touch $@

FORCE:

clean:
	rm -rf $(BUILD_DIR)
