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

OBJ      ?= $(BUILD)/obj
SIM      := $(OBJ)/Vrosefinch_ha_tb

.PHONY: build run expect-fail xcheck xcheck-bad clean

build: $(SIM)

$(SIM): $(RTL) $(TB) $(ROOT)/tb/ha_tb_tests.svh
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 --output-split-cfuncs 2000 $(VFLAGS) \
	  --timescale 1ns/1ps --top-module rosefinch_ha_tb \
	  -I$(ROOT)/rtl -I$(ROOT)/tb -Mdir $(OBJ) \
	  $(RTL) $(CELLS) $(TB) > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; false)

# every run from the project root, with the clock period last
run: $(SIM)
	mkdir -p $(BUILD)/runs
	cd $(ROOT) && for t in $(TESTS); do \
	  args=$$(echo $$t | sed 's/^/+/; s/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(SIM) $$args +period_ns=$(PERIOD) > $(BUILD)/runs/$$t.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf "%-22s %-40s %6.2f s\n" $$t "$$(grep BENCH $(BUILD)/runs/$$t.log | tail -1)" $$(echo "$$end - $$start" | bc); \
	done

# aw_held_hang places a WriteClean behind two writes that repeat an older
# write's ID, which interface section 10 forbids. The run must fail, and the
# bench's issue-rule check must be among its errors.
expect-fail: $(SIM)
	mkdir -p $(BUILD)/runs
	cd $(ROOT) && $(SIM) +test=aw_held_hang +period_ns=$(PERIOD) > $(BUILD)/runs/test=aw_held_hang.log 2>&1; \
	result=$$(grep BENCH $(BUILD)/runs/test=aw_held_hang.log | tail -1); \
	if [ "$$result" = "BENCH PASS" ]; then \
	  echo "test=aw_held_hang passes: traffic outside the issue rule went unreported"; false; \
	elif ! grep -q "placed on AW while" $(BUILD)/runs/test=aw_held_hang.log; then \
	  echo "test=aw_held_hang       $$result, without the issue-rule error"; false; \
	else \
	  echo "test=aw_held_hang       $$result (expected)"; \
	fi

xcheck:
	$(ROOT)/tb/xcheck/run_xcheck.sh

xcheck-bad:
	$(ROOT)/tb/xcheck/run_xcheck.sh --bad

clean:
	rm -rf $(BUILD)
