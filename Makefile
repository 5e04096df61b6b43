# ============================================================================
# Makefile  Build targets of the rosefinch_ha block
# ============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

BUILD   := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/asap7/rosefinch_ha/base
LOGS    := $(BUILD)/logs/asap7/rosefinch_ha/base
REPORTS := $(BUILD)/reports/asap7/rosefinch_ha/base
FIX     := $(BUILD)/results/asap7/rosefinch_ha/fix
FIX_REPORTS := $(BUILD)/reports/asap7/rosefinch_ha/fix

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 and
# DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place cts route final fix fix-reroute fix-vt signoff power-sources stage-report check-place model bench clean-flow reuse

# ============================================================================
# Implementation stages
# ============================================================================

synth:
	mkdir -p $(BUILD) && $(FLOW_DIGEST) > $(BUILD)/inputs.sha256
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory check-place

cts: place
	$(ORFS) cts

# The global route is a stage of its own, so that overflow is judged before
# detailed routing starts. The router stops on any overflow that is left
# after its congestion iterations.
# The detailed router's memory does not grow with its threads (13.4 GB at
# 2 threads and 15.1 GB at 5 at the first tenth of iteration 0,
# runs/drt_memory.rst).
ROUTE_CORES ?= 10

route: cts
	$(ORFS) grt
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)

final: route
	$(ORFS) finish

# Setup, hold, slew and clock-pin fixes on the routed database, and a
# detailed route of the nets that they changed with every other net held
# (flow/route_held.tcl), in a flow variant of its own whose 6_final is
# revision A's database.
FIX_CORES               ?= 12
ECO_ROUTE_END_ITERATION ?= 20
ECO_SETUP_ITERATIONS    ?= 300

# Up to two further routes, each in a session of its own, of the nets that
# the route left in a violation (flow/route_again.tcl); $(1) is the
# variant, $(2) the thread count, $(3) a name for the logs
ROUTE_AGAIN = for round in 2 3; do \
	  $(ORFS) run FLOW_VARIANT=$(1) NUM_CORES=$(2) RUN_SCRIPT=$(CURDIR)/flow/route_again.tcl \
	    RUN_LOG_NAME_STEM=5_6_route_again_$(3)_$$round \
	    ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) >/dev/null || exit 1; \
	done

# While nets are held, the router misses corner and end-of-line spacing
# between them and the nets that it routes (runs/fix_2.rst, section 7):
# rounds of its rule check with the pairs routed again left two thirds of
# the pairs in new places (581 of 851 in fix-5), and a second round grew to
# 47.7 GB (section 8). The fix stage therefore ends with one route of the
# whole netlist of its passes, with no net held: flow/reroute_prep.tcl
# takes every signal wire and guide off the passes' database and writes it
# as the reroute variant's 4_cts.odb, and the flow's own global and
# detailed route steps run on it as in the base flow.
# $(1) the variant whose database is routed again, $(2) its start database
# without suffix, $(3) the reroute's own variant, $(4) the router's threads
VARIANT_RESULTS = $(BUILD)/results/asap7/rosefinch_ha/$(1)
REROUTE = rm -f $(call VARIANT_RESULTS,$(3))/*.odb $(call VARIANT_RESULTS,$(3))/*.sdc && \
	$(ORFS) run FLOW_VARIANT=$(3) NUM_CORES=$(FIX_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/reroute_prep.tcl RUN_LOG_NAME_STEM=5_7_reroute_prep \
	  REROUTE_SOURCE=$(2) >/dev/null && \
	$(ORFS) FLOW_VARIANT=$(3) NUM_CORES=$(4) do-route && \
	cp $(call VARIANT_RESULTS,$(3))/5_route.odb $(call VARIANT_RESULTS,$(1))/5_route.odb && \
	cp $(call VARIANT_RESULTS,$(3))/5_route.sdc $(call VARIANT_RESULTS,$(1))/5_route.sdc
FIX_REROUTE = $(call REROUTE,fix,$(FIX)/5_7_passes,reroute,$(ROUTE_CORES))

# One pass of flow/fix.tcl: $(1) pass number, $(2) start database without
# suffix, $(3) the start's router violation report, $(4) the setup margin
# in ps. The repairs of a pass see the changed nets at estimated
# parasitics, and their reroute moves setup by up to 100 ps (run fix-3),
# so a second pass repairs on the extraction of the first pass's routing. Pass 2 of run fix-4 lost 17 ps
# in the reroute of its 375 nets. The third pass changes fewer and repairs
# setup to a margin of part of that loss.
FIX_LAST_SETUP_MARGIN ?= 8
FIX_PASS = $(ORFS) run FLOW_VARIANT=fix NUM_CORES=$(FIX_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$(1) \
	  EXTRACT_DB=$(2) EXTRACT_SPEF=$(FIX)/5_0_pass$(1).spef >/dev/null && \
	$(ORFS) run FLOW_VARIANT=fix NUM_CORES=$(FIX_CORES) SETUP_SLACK_MARGIN=$(4) \
	  RUN_SCRIPT=$(CURDIR)/flow/fix.tcl RUN_LOG_NAME_STEM=5_4_fix_$(1) \
	  ECO_SOURCE=$(2) ECO_SOURCE_DRC=$(3) ECO_SOURCE_SPEF=$(FIX)/5_0_pass$(1).spef \
	  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
	  ECO_SETUP_REPAIR_ITERATIONS=$(ECO_SETUP_ITERATIONS) >/dev/null && \
	test -f $(FIX)/5_route.odb && \
	$(call ROUTE_AGAIN,fix,$(FIX_CORES),$(1))

# Last step: setup and hold repaired by swaps between the RVT, LVT and
# SLVT twins of a cell, which keep its outline and pins, on the extraction
# of the rerouted database (flow/vt_swap.tcl), made on the database by
# flow/vt_apply.tcl. No wire changes, so nothing
# of the margin is lost to a reroute. The setup margin covers the gap
# between the flow's extraction and sign-off's timing (0.0 ps on fix-5's
# setup, 1.4 ps on its hold at FF, runs/fix_2.rst, section 8).
VT_SETUP_MARGIN ?= 5
VT_HOLD_MARGIN  ?= 3
# $(1) the variant whose routed database is swapped, $(2) 0 to keep the
# clock buffers' masters (an ECO's clock tree is frozen)
VT_STEP = $(ORFS) run FLOW_VARIANT=$(1) NUM_CORES=$(FIX_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_8_extract_vt \
	  EXTRACT_DB=$(call VARIANT_RESULTS,$(1))/5_route EXTRACT_SPEF=$(call VARIANT_RESULTS,$(1))/5_0_vt.spef >/dev/null && \
	$(ORFS) run FLOW_VARIANT=$(1) NUM_CORES=$(FIX_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_8_vt_swap \
	  VT_SPEF=$(call VARIANT_RESULTS,$(1))/5_0_vt.spef VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
	  VT_SETUP_PASSES=100 VT_HOLD_ROUNDS=10 VT_CLOCK_BUFFERS=$(if $(2),$(2),1) \
	  VT_SWAPS=$(call VARIANT_RESULTS,$(1))/5_8_vt_swaps.txt >/dev/null && \
	$(ORFS) run FLOW_VARIANT=$(1) NUM_CORES=$(FIX_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/vt_apply.tcl RUN_LOG_NAME_STEM=5_8_vt_apply \
	  VT_SWAPS=$(call VARIANT_RESULTS,$(1))/5_8_vt_swaps.txt >/dev/null
FIX_VT = $(call VT_STEP,fix)

fix: final
	rm -f $(FIX)/5_route.odb $(FIX)/6_*
	$(call FIX_PASS,1,$(RESULTS)/5_route,$(REPORTS)/5_route_drc.rpt,0)
	$(call FIX_PASS,2,$(FIX)/5_route,$(FIX_REPORTS)/5_route_drc.rpt,0)
	$(call FIX_PASS,3,$(FIX)/5_route,$(FIX_REPORTS)/5_route_drc.rpt,$(FIX_LAST_SETUP_MARGIN))
	cp $(FIX)/5_route.odb $(FIX)/5_7_passes.odb
	cp $(FIX)/5_route.sdc $(FIX)/5_7_passes.sdc
	$(FIX_REROUTE)
	$(FIX_VT)
	$(ORFS) FLOW_VARIANT=fix NUM_CORES=$(FIX_CORES) do-finish do-gds

# Restart of the fix stage from its passes' database (5_7_passes)
fix-reroute:
	rm -f $(FIX)/5_route.odb $(FIX)/6_*
	$(FIX_REROUTE)
	$(FIX_VT)
	$(ORFS) FLOW_VARIANT=fix NUM_CORES=$(FIX_CORES) do-finish do-gds

# Restart of the fix stage from its routed database before the swaps (5_8_vt_start)
fix-vt:
	cp $(FIX)/5_8_vt_start.odb $(FIX)/5_route.odb
	cp $(FIX)/5_8_vt_start.sdc $(FIX)/5_route.sdc
	rm -f $(FIX)/6_*
	$(FIX_VT)
	$(ORFS) FLOW_VARIANT=fix NUM_CORES=$(FIX_CORES) do-finish do-gds

# Timing and area of one stage's database in one mode, for the run record.
# Example: make stage-report STAGE=4_cts PARASITICS=placement MODE=func
STAGE      ?= 6_final
PARASITICS ?= $(RESULTS)/6_final.spef
MODE       ?= func

stage-report:
	$(ORFS) run NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl \
	  RUN_LOG_NAME_STEM=$(STAGE)_report_$(MODE) \
	  REPORT_STAGE=$(STAGE) REPORT_PARASITICS=$(PARASITICS) SIGNOFF_MODE=$(MODE) >/dev/null
	grep "^stage_report:" $(LOGS)/$(STAGE)_report_$(MODE).log

# Placed design held to its constraints in each mode (flow is the flow's
# own, with scan_en free), and to the floorplan and scan plan. The three
# modes run side by side. The run target pipes through tee, so the verdict
# is read from each log.
check-place:
	rm -f $(LOGS)/3_6_check_place_*.log; \
	pids=""; \
	for mode in func shift flow; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
	    RUN_LOG_NAME_STEM=3_6_check_place_$$mode \
	    SIGNOFF_MODE=$$(test $$mode = flow || echo $$mode) >/dev/null & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done; \
	status=0; \
	for mode in func shift flow; do \
	  tail -n 40 $(LOGS)/3_6_check_place_$$mode.log; \
	  grep -q "check_place: $$mode mode clean" $(LOGS)/3_6_check_place_$$mode.log || status=1; \
	done; \
	openroad -python -exit -no_splash tests/check_floorplan.py \
	  --results $(RESULTS) --config flow/config.mk || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# Make judges the flow's stages by file dates, and a checkout laid anew is
# newer than every result kept under build/. Each flow run records a digest
# of the files in the checkout that the flow's stages read. Where this
# checkout gives the same digest, make reuse dates those files back, so
# that the flow then runs only the stages whose results are missing. The
# fix and ECO targets always run in full.
FLOW_FILES  = git ls-files -z Makefile design.json flow rtl
FLOW_DIGEST = $(FLOW_FILES) | xargs -0 sha256sum | sha256sum | cut -d ' ' -f 1

reuse:
	@test -f $(BUILD)/inputs.sha256 || { echo "reuse: no digest in $(BUILD)"; exit 1; }
	@test "$$($(FLOW_DIGEST))" = "$$(cat $(BUILD)/inputs.sha256)" || \
	  { echo "reuse: the flow's files differ from those of the results in $(BUILD)"; exit 1; }
	$(FLOW_FILES) | xargs -0 touch -d @946684800
	@echo "reuse: flow files dated back, results in $(BUILD) kept"

# ============================================================================
# Sign-off
# ============================================================================

# Revision A (the fix variant), ECO 1 on it, ECO 2 on ECO 1 (revision B)
# and ECO 2 on revision A (revision B without ECO 1): every group of each
# configuration, in both modes at the slow and fast corners, on the
# database, GDS and synthesized netlist that its [files] names. Two runs
# go side by side: a run holds about 10 GB and each routing tile 10 to 11 GB
# more, and with three side by side the kernel ended a tile of B's run for
# memory (runs/signoff_6.rst). Then the own checks on each
# database: scan shift through every chain and the SLVT share, and the
# four-state simulation.
SIGNOFF_JOBS    ?= 4
SIGNOFF_RUNS    ?= 2
SIGNOFF_CONFIGS := rosefinch_ha rosefinch_ha_eco1 rosefinch_ha_eco2 rosefinch_ha_eco2_alone
SIGNOFF_DBS      = $(FIX)/6_final.odb $(ECO_RESULTS)/eco1/6_final.odb $(ECO_RESULTS)/eco2/6_final.odb \
                   $(ECO_RESULTS)/eco2_alone/6_final.odb

signoff: fix eco-synth eco1-route eco2-route eco2-alone-route
	mkdir -p build/signoff; status=0; \
	cmp $(RESULTS)/power_sources.toml signoff/power_sources.toml || { \
	  echo "signoff/power_sources.toml differs from the grid's feed points: make power-sources"; status=1; }; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_RUNS) -I{} sh -c \
	  'signoff run signoff/{}.toml -j $(SIGNOFF_JOBS) --out build/signoff/{} > build/signoff/{}.log 2>&1' || status=1; \
	for config in $(SIGNOFF_CONFIGS); do tail -n 60 build/signoff/$$config.log; done; \
	for odb in $(SIGNOFF_DBS); do \
	  name=$$(basename $$(dirname $$odb)); \
	  python3 tests/scan/check_scan_shift.py --odb $$odb --build build/owncheck/scan_$$name || status=1; \
	  openroad -python -exit -no_splash -threads 1 tests/check_vt.py --odb $$odb || status=1; \
	done; \
	$(MAKE) -C tb xcheck || status=1; \
	exit $$status

# The IR check's feed points, written by flow/power_sources.tcl after the
# power grid, are committed with the sign-off configuration
power-sources:
	cp $(RESULTS)/power_sources.toml signoff/power_sources.toml

# ============================================================================
# Hand-off views
# ============================================================================

# Views of a finished database, under build/views/NAME. The database is not
# rebuilt here, so run fix (or the ECO route targets) first. Revision B
# gives its own results, for example:
# make views VIEWS_RESULTS=$(ECO_RESULTS)/eco2 VIEWS_NAME=b
VIEWS_RESULTS ?= $(FIX)
VIEWS_NAME    ?= a
VIEWS_CORES   ?= 2
VIEWS_DIR     := $(CURDIR)/build/views/$(VIEWS_NAME)
VIEWS_FILES   := rosefinch_ha.gds rosefinch_ha.spef rosefinch_ha.v rosefinch_ha_power.v \
                 rosefinch_ha.lef rosefinch_ha_func.sdc rosefinch_ha_shift.sdc \
                 rosefinch_ha_ss.lib rosefinch_ha_ff.lib

VIEWS_RUN = $(ORFS) run NUM_CORES=$(VIEWS_CORES) RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
  LOG_DIR=$(VIEWS_DIR)/logs VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_DIR=$(VIEWS_DIR)

.PHONY: views

views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/rosefinch_ha.gds
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/rosefinch_ha.spef
	$(VIEWS_RUN) VIEWS_STEP=netlist RUN_LOG_NAME_STEM=netlist >/dev/null
	$(VIEWS_RUN) VIEWS_STEP=abstract RUN_LOG_NAME_STEM=abstract >/dev/null
	$(VIEWS_RUN) VIEWS_STEP=sdc SIGNOFF_MODE=func RUN_LOG_NAME_STEM=sdc_func >/dev/null
	$(VIEWS_RUN) VIEWS_STEP=sdc SIGNOFF_MODE=shift RUN_LOG_NAME_STEM=sdc_shift >/dev/null
	$(VIEWS_RUN) VIEWS_STEP=model VIEWS_CORNER=slow RUN_LOG_NAME_STEM=model_ss >/dev/null
	$(VIEWS_RUN) VIEWS_STEP=model VIEWS_CORNER=fast RUN_LOG_NAME_STEM=model_ff >/dev/null
	status=0; \
	for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views: $$file missing or empty"; status=1; }; \
	done; \
	grep -h "^views:" $(VIEWS_DIR)/logs/*.log; \
	exit $$status

# Timing models of the views against flat timing of the block at their
# corner (tests/views/check_models.sh), and the check's own run on a fast
# model written beside the slow corner, which it must reject
VIEWS_CHECK_DIR := $(CURDIR)/build/views_check/$(VIEWS_NAME)

.PHONY: views-check
views-check:
	VIEWS_CHECK_BUILD=$(VIEWS_CHECK_DIR)/bad tests/views/check_models.sh --bad $(VIEWS_DIR)
	VIEWS_CHECK_BUILD=$(VIEWS_CHECK_DIR) tests/views/check_models.sh $(VIEWS_DIR)

# ============================================================================
# Models and testbench
# ============================================================================

model:
	$(MAKE) -C model

bench:
	signoff run signoff/rosefinch_ha.toml --only lock,design,bench

# The bad run forces bit 1 of the same sums and must fail
PROOF_BUILD ?= $(CURDIR)/build/proofs

.PHONY: proofs
proofs:
	PROOF_BUILD=$(PROOF_BUILD) tests/proofs/prove_ready_counts.sh
	PROOF_BUILD=$(PROOF_BUILD) tests/proofs/prove_ready_counts.sh --bad

# ============================================================================
# Revision B
# ============================================================================

# Patched copies of the sources, each with a design description that names
# its own files, so that the flow, the bench and signoff read the copy.
# eco2_alone is revision A with ECO 2 only.
ECO_SRC    := build/eco
ECO_COPIES := eco1:1 eco2:1,2 eco2_alone:2

.PHONY: eco-src eco-bench

eco-src:
	set -e; for copy in $(ECO_COPIES); do \
	  dir=$(ECO_SRC)/$${copy%%:*}_src; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl tb $$dir/; \
	  for n in $$(echo $${copy#*:} | tr , ' '); do \
	    patch -s -p1 --no-backup-if-mismatch -d $$dir < eco/eco$$n.patch; \
	  done; \
	  sed -e "s|\"rtl/|\"$$dir/rtl/|g; s|\"tb/|\"$$dir/tb/|g; s|\"tb\"|\"$$dir/tb\"|g; s|\"rtl\"|\"$$dir/rtl\"|g" \
	    design.json > $$dir/design.json; \
	done

# ============================================================================
# Bench
# ============================================================================

# The twelve runs of each copy must pass. The patched bench on revision A's
# RTL must fail each new case, alone and in the run that carries it.
ECO_NEW_CASES := test=pool test=races test=parity_status test=parity
REVISION_A_RTL = $(CURDIR)/rtl/ha_pkg.sv $(filter-out $(CURDIR)/rtl/ha_pkg.sv,$(wildcard $(CURDIR)/rtl/*.sv))

eco-bench: eco-src
	set -e; for copy in $(ECO_COPIES); do \
	  name=$${copy%%:*}; \
	  rm -rf $(ECO_SRC)/tb_$$name/runs; \
	  $(MAKE) --no-print-directory -C $(ECO_SRC)/$${name}_src/tb run BUILD=$(CURDIR)/$(ECO_SRC)/tb_$$name; \
	done
	rm -rf $(ECO_SRC)/tb_revision_a/runs
	$(MAKE) --no-print-directory -C $(ECO_SRC)/eco2_src/tb run BUILD=$(CURDIR)/$(ECO_SRC)/tb_revision_a \
	  RTL="$(REVISION_A_RTL)" TESTS="$(ECO_NEW_CASES)"
	status=0; \
	for copy in $(ECO_COPIES); do \
	  name=$${copy%%:*}; \
	  count=$$(ls $(ECO_SRC)/tb_$$name/runs/*.log 2>/dev/null | wc -l); \
	  [ $$count -eq 12 ] || { echo "$$name: $$count runs, expected 12"; status=1; }; \
	  for log in $(ECO_SRC)/tb_$$name/runs/*.log; do \
	    [ "$$(grep BENCH $$log | tail -1)" = "BENCH PASS" ] || { echo "$$log: not passed"; status=1; }; \
	  done; \
	done; \
	for run in $(ECO_NEW_CASES); do \
	  log=$(ECO_SRC)/tb_revision_a/runs/$$run.log; \
	  grep -q "^BENCH FAIL" $$log || { echo "$$log: revision A not caught"; status=1; }; \
	done; \
	exit $$status

# ============================================================================
# Revision B databases
# ============================================================================

# Each copy is synthesised as revision A is, into a flow variant of its own
# (eco1_synth, eco2_synth, eco2_alone_synth), whose netlist is files.synth
# of the copy's sign-off configuration. The three can run side by side
# (make -j3 eco-synth).
ECO_RESULTS := $(BUILD)/results/asap7/rosefinch_ha
ECO_NAMES   := $(foreach copy,$(ECO_COPIES),$(firstword $(subst :, ,$(copy))))

.PHONY: eco-synth eco-flop-names eco1-grt eco2-grt eco2-alone-grt eco1-route eco2-route eco2-alone-route eco-equiv

eco-synth: $(ECO_NAMES:%=eco-synth-%)

eco-synth-%: eco-src
	rm -rf $(ECO_RESULTS)/$*_synth $(BUILD)/logs/asap7/rosefinch_ha/$*_synth
	$(ORFS) synth FLOW_VARIANT=$*_synth NUM_CORES=1 \
	  DESIGN_JSON=$(CURDIR)/$(ECO_SRC)/$*_src/design.json >/dev/null
	test -s $(ECO_RESULTS)/$*_synth/1_2_yosys.v

# Every register that has its name in revision A's netlist must keep it in
# each resynthesis, because the equivalence proof pairs flops by name. A
# flop with a generated name (_159701_) has none.
ECO_FLOPS_CHECKED ?= $(ECO_NAMES:%=$(ECO_RESULTS)/%_synth/1_2_yosys.v)

flop_names = awk '$$1 ~ /DFF.*_ASAP7_/ && $$2 ~ /\$$_/ { sub(/^\\/, "", $$2); sub(/\$$_.*/, "", $$2); print $$2 }' $(1) | sort -u

eco-flop-names:
	@status=0; \
	$(call flop_names,$(RESULTS)/1_2_yosys.v) > $(ECO_RESULTS)/flops_a.txt; \
	for netlist in $(ECO_FLOPS_CHECKED); do \
	  test -s $$netlist || { echo "$$netlist: missing"; status=1; continue; }; \
	  generated=$$(awk '$$1 ~ /DFF.*_ASAP7_/ && $$2 !~ /\$$_/ { print $$2 }' $$netlist); \
	  missing=$$($(call flop_names,$$netlist) | comm -23 $(ECO_RESULTS)/flops_a.txt -); \
	  added=$$($(call flop_names,$$netlist) | comm -13 $(ECO_RESULTS)/flops_a.txt -); \
	  echo "$$netlist: $$(echo $$generated | wc -w) generated, $$(echo $$missing | wc -w) of revision A missing, new: $$(echo $$added)"; \
	  [ -z "$$generated$$missing" ] || { echo $$generated $$missing | fmt | sed "s/^/  /" | head -5; status=1; }; \
	done; \
	exit $$status

# Each ECO runs on a copy of its start database in a flow variant of its
# own. ECO 1 and ECO 2 alone start from revision A, ECO 2 from ECO 1's
# result. The grt targets end at global routing (5_2_eco_grt), which serves
# the equivalence proof.
ECO_START ?= $(FIX)/5_route
ECO_CORES ?= 10

eco1-grt:
	rm -f $(ECO_RESULTS)/eco1/5_2_eco_grt.odb
	$(ORFS) run FLOW_VARIANT=eco1 NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_grt ECO_SOURCE=$(ECO_START) >/dev/null
	test -f $(ECO_RESULTS)/eco1/5_2_eco_grt.odb

eco2-grt:
	rm -f $(ECO_RESULTS)/eco2/5_2_eco_grt.odb
	$(ORFS) run FLOW_VARIANT=eco2 NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_grt ECO_SOURCE=$(ECO_RESULTS)/eco1/5_2_eco_grt >/dev/null
	test -f $(ECO_RESULTS)/eco2/5_2_eco_grt.odb

eco2-alone-grt:
	rm -f $(ECO_RESULTS)/eco2_alone/5_2_eco_grt.odb
	$(ORFS) run FLOW_VARIANT=eco2_alone NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_grt ECO_SOURCE=$(ECO_START) >/dev/null
	test -f $(ECO_RESULTS)/eco2_alone/5_2_eco_grt.odb

# The route targets go on from the ECO's placed and globally routed
# database (5_2_eco_grt) to one route of the whole netlist with no net held
# (flow/reroute_prep.tcl and the flow's own route steps, in a variant
# <eco>_reroute), as in the fix stage: the ECO routes of the changed nets
# with every other net held left corner-spacing markers against the held
# wires (run eco-9, runs/eco_4.rst). Cells, the grid and the pins stay
# where they are. The VT swaps of flow/vt_swap.tcl then mend the timing of
# the new wiring, and the flow's finishing steps write 6_final and its GDS.
# ECO 2 starts from ECO 1's routed database.
ECO_ROUTE_CORES ?= 12

# Ahead of the route, the drivers of pins within SLEW_PRE_MARGIN percent of
# the SS slew limit on the start database's extraction are sized up
# (flow/slew_fix.tcl, stage pre), so that the route's change of load does
# not leave a miss for the held route of the slew step after it: in run
# eco-10 net909's load rose by 16% between two routes, and the held route
# of B's slew step left 8 corner-spacing markers (runs/signoff_8.rst).
# ECO 1 keeps the flow of its signed-off run eco-10, without this stage.
SLEW_PRE_MARGIN    ?= 20
SLEW_LIBRARY_LIMIT := 320
# $(1) variant, $(2) the start database's extraction, or empty for no sizing
ECO_SLEW_PRE = $(if $(2),$(ORFS) run FLOW_VARIANT=$(1) NUM_CORES=$(ECO_ROUTE_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/slew_fix.tcl RUN_LOG_NAME_STEM=5_3_slew_pre SLEW_STAGE=pre \
	  SLEW_SPEF=$(2) SLEW_MARGIN=$(SLEW_PRE_MARGIN) SLEW_LIBRARY_LIMIT=$(SLEW_LIBRARY_LIMIT) >/dev/null,\
	cp $(ECO_RESULTS)/$(1)/5_2_eco_grt.odb $(ECO_RESULTS)/$(1)/5_3_slew_pre.odb && \
	cp $(ECO_RESULTS)/$(1)/5_2_eco_grt.sdc $(ECO_RESULTS)/$(1)/5_3_slew_pre.sdc)

# ECO 2 alone also repairs hold with delay cells ahead of the route
# (flow/hold_pre.tcl), to a margin over the shift that its route of run
# eco-11 gave: -9.7 ps on fb_cddata[0] to u_fb_port.cd_data_q[0] from the
# start's extraction at placement to the flow's after the route, as its
# clock leaf was laid anew, and -1.7 ps more from the flow to sign-off.
# ECO 1 and B keep the flows of their signed-off runs (eco-10, eco-11).
HOLD_PRE_MARGIN ?= 13
# $(1) variant, $(2) the start database's extraction, or empty for no repair
ECO_HOLD_PRE = $(if $(2),$(ORFS) run FLOW_VARIANT=$(1) NUM_CORES=$(ECO_ROUTE_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/hold_pre.tcl RUN_LOG_NAME_STEM=5_3_hold_pre \
	  HOLD_PRE_SPEF=$(2) HOLD_PRE_MARGIN=$(HOLD_PRE_MARGIN) >/dev/null,\
	cp $(ECO_RESULTS)/$(1)/5_3_slew_pre.odb $(ECO_RESULTS)/$(1)/5_3_hold_pre.odb && \
	cp $(ECO_RESULTS)/$(1)/5_3_slew_pre.sdc $(ECO_RESULTS)/$(1)/5_3_hold_pre.sdc)

# $(1) variant, $(2) ECO script, $(3) start database without suffix, $(4)
# the start's extraction for the sizing ahead of the route, or empty, $(5)
# the same for the hold repair ahead of the route
ECO_ROUTE = rm -f $(ECO_RESULTS)/$(1)/5_* $(ECO_RESULTS)/$(1)/6_* && \
	$(ORFS) run FLOW_VARIANT=$(1) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(CURDIR)/eco/$(2).tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_grt ECO_SOURCE=$(3) >/dev/null && \
	test -f $(ECO_RESULTS)/$(1)/5_2_eco_grt.odb && \
	$(call ECO_SLEW_PRE,$(1),$(4)) && \
	test -f $(ECO_RESULTS)/$(1)/5_3_slew_pre.odb && \
	$(call ECO_HOLD_PRE,$(1),$(5)) && \
	test -f $(ECO_RESULTS)/$(1)/5_3_hold_pre.odb && \
	$(call REROUTE,$(1),$(ECO_RESULTS)/$(1)/5_3_hold_pre,$(1)_reroute,$(ECO_ROUTE_CORES)) && \
	$(call VT_STEP,$(1),0) && \
	cp $(ECO_RESULTS)/$(1)/5_route.odb $(ECO_RESULTS)/$(1)/5_9_slew_start.odb && \
	cp $(ECO_RESULTS)/$(1)/5_route.sdc $(ECO_RESULTS)/$(1)/5_9_slew_start.sdc && \
	$(call ECO_SLEW,$(1))

# Slew misses that the route left (flow/slew_fix.tcl: the drivers resized,
# their nets routed again with the others held; run eco-10 left one on ECO
# 1), then the finishing steps. $(1) is the variant; make eco-slew-NAME
# restarts an ECO here from its swapped database (5_9_slew_start).
SLEW_MARGIN ?= 10
ECO_SLEW = rm -f $(ECO_RESULTS)/$(1)/6_* && \
	$(ORFS) run FLOW_VARIANT=$(1) NUM_CORES=$(ECO_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/slew_fix.tcl \
	  RUN_LOG_NAME_STEM=5_9_slew_fix SLEW_SPEF=$(ECO_RESULTS)/$(1)/5_0_vt.spef SLEW_MARGIN=$(SLEW_MARGIN) \
	  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) >/dev/null && \
	$(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_ROUTE_CORES) do-finish do-gds

eco-slew-%:
	$(call ECO_SLEW,$*)

# Restart of an ECO at its swaps, from its rerouted database. The swaps
# and the slew step write the variant's 5_route, so it is taken again from
# the reroute variant.
eco-vt-%:
	cp $(ECO_RESULTS)/$*_reroute/5_route.odb $(ECO_RESULTS)/$*/5_route.odb
	cp $(ECO_RESULTS)/$*_reroute/5_route.sdc $(ECO_RESULTS)/$*/5_route.sdc
	$(call VT_STEP,$*,0) && \
	cp $(ECO_RESULTS)/$*/5_route.odb $(ECO_RESULTS)/$*/5_9_slew_start.odb && \
	cp $(ECO_RESULTS)/$*/5_route.sdc $(ECO_RESULTS)/$*/5_9_slew_start.sdc && \
	$(call ECO_SLEW,$*)

eco1-route:
	$(call ECO_ROUTE,eco1,eco1,$(ECO_START))

eco2-route:
	$(call ECO_ROUTE,eco2,eco2,$(ECO_RESULTS)/eco1/5_route,$(ECO_RESULTS)/eco1/6_final.spef)

eco2-alone-route:
	$(call ECO_ROUTE,eco2_alone,eco2,$(ECO_START),$(FIX)/6_final.spef,$(FIX)/6_final.spef)

# Equivalence of each ECO database with its resynthesis. The stage is that
# of the ECO database that is judged.
ECO_EQUIV_STAGE ?= 6_final
ECO_EQUIV_CORES ?= 3

eco-equiv:
	status=0; \
	for name in eco1 eco2; do \
	  signoff run signoff/rosefinch_ha_$$name.toml --only equiv -j $(ECO_EQUIV_CORES) -D stage=$(ECO_EQUIV_STAGE) \
	    --out build/signoff/$${name}_equiv || status=1; \
	done; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF_CONFIG := signoff/rosefinch_ha.toml
PLACED_ODB     := $(RESULTS)/3_place.odb

.PHONY: ci ci-function ci-flow

# Function checks and the flow through placement run side by side. The flow
# itself runs one stage at a time (-j1 above), because ORFS writes each
# stage's SDC as a side product that a parallel make does not wait for.
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,mutants,coverage --out build/ci/function
	$(MAKE) --no-print-directory proofs flow-tests

# Readers of tool reports in the flow scripts, on good and bad reports
.PHONY: flow-tests
flow-tests:
	tclsh tests/flow/slew_report_test.tcl

ci-flow: place
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(PLACED_ODB) --out build/ci/early
