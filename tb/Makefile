# ============================================================================
# Makefile  Testbench build and runs of rosefinch_ha
# ============================================================================

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD    ?= $(ROOT)/build/tb2
JOBS     ?= 4
VFLAGS   ?=
PERIOD   ?= 1.111

RTL_PKG  := $(ROOT)/rtl/ha_pkg.sv
RTL      ?= $(RTL_PKG) $(filter-out $(RTL_PKG),$(wildcard $(ROOT)/rtl/*.sv))

CELLS    ?= $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv

TB       := $(ROOT)/tb/ha_tb_fault_pkg.sv \
            $(ROOT)/tb/models/fakeram_256x128.sv \
            $(ROOT)/tb/models/fakeregfile_128x64.sv \
            $(ROOT)/tb/ha_tb_pkg.sv \
            $(ROOT)/tb/ha_ref_model.sv \
            $(ROOT)/tb/ha_tb_ace_agent.sv \
            $(ROOT)/tb/ha_tb_mem_model.sv \
            $(ROOT)/tb/rosefinch_ha_tb.sv

TESTS    := test=workload test=random,seed=1 test=random,seed=2 test=order test=same_set \
            test=races test=evict test=parity test=resets test=core_reset test=latency \
            test=csr_slverr

# ENTRIES=48 builds the design at that tracker size, with its own objects
# and logs. Without it the design keeps its default parameters.
ENTRIES  ?=
SIZE     :=
ifneq ($(ENTRIES),)
OBJ      ?= $(BUILD)/obj_entries$(ENTRIES)
RUNS     ?= $(BUILD)/runs_entries$(ENTRIES)
VLOG     ?= $(BUILD)/verilator_entries$(ENTRIES).log
SIZE     := +define+HA_TRACKER_ENTRIES=$(ENTRIES)
endif

OBJ      ?= $(BUILD)/obj
RUNS     ?= $(BUILD)/runs
VLOG     ?= $(BUILD)/verilator.log
SIM      := $(OBJ)/Vrosefinch_ha_tb

.PHONY: build run one expect-fail xcheck xcheck-bad clean

build: $(SIM)

$(SIM): $(RTL) $(TB) $(ROOT)/tb/ha_tb_tests.svh
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 --output-split-cfuncs 2000 $(VFLAGS) $(SIZE) \
	  --timescale 1ns/1ps --top-module rosefinch_ha_tb \
	  -I$(ROOT)/rtl -I$(ROOT)/tb -Mdir $(OBJ) \
	  $(RTL) $(CELLS) $(TB) > $(VLOG) 2>&1 || (tail -40 $(VLOG); false)

# every run from the project root, with the clock period last
run: $(SIM)
	mkdir -p $(RUNS)
	cd $(ROOT) && for t in $(TESTS); do \
	  args=$$(echo $$t | sed 's/^/+/; s/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(SIM) $$args +period_ns=$(PERIOD) > $(RUNS)/$$t.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf "%-22s %-40s %6.2f s\n" $$t "$$(grep BENCH $(RUNS)/$$t.log | tail -1)" $$(echo "$$end - $$start" | bc); \
	done

# one run by name, for example TEST=aw_reserve_hang
TEST     ?= workload

one: $(SIM)
	mkdir -p $(RUNS)
	cd $(ROOT) && $(SIM) +test=$(TEST) +period_ns=$(PERIOD) > $(RUNS)/test=$(TEST).log 2>&1; \
	printf "%-22s %s\n" test=$(TEST) "$$(grep BENCH $(RUNS)/test=$(TEST).log | tail -1)"

# Runs that must fail, each with its own error. aw_held_hang places a
# WriteClean behind two writes that repeat an older write's ID, which the
# interface specification forbids (section 10), and the bench's issue-rule
# check must report it.
EXPECT_FAIL := "aw_held_hang|placed on AW while"

expect-fail: $(SIM)
	mkdir -p $(RUNS)
	cd $(ROOT) && status=0; \
	for pair in $(EXPECT_FAIL); do \
	  test=$${pair%%|*}; \
	  error=$${pair#*|}; \
	  log=$(RUNS)/test=$$test.log; \
	  $(SIM) +test=$$test +period_ns=$(PERIOD) > $$log 2>&1; \
	  result=$$(grep BENCH $$log | tail -1); \
	  if [ "$$result" = "BENCH PASS" ]; then \
	    printf "%-22s passes, but is listed to fail\n" test=$$test; status=1; \
	  elif ! grep -q "$$error" $$log; then \
	    printf "%-22s %s, without the error \"%s\"\n" test=$$test "$$result" "$$error"; status=1; \
	  else \
	    printf "%-22s %s (expected)\n" test=$$test "$$result"; \
	  fi; \
	done; \
	exit $$status

xcheck:
	$(ROOT)/tb/xcheck/run_xcheck.sh

xcheck-bad:
	$(ROOT)/tb/xcheck/run_xcheck.sh --bad

clean:
	rm -rf $(BUILD)
