# ============================================================================
# config.mk  OpenROAD flow settings for rosefinch_ha in ASAP7
# ============================================================================

export DESIGN_NAME     = rosefinch_ha
export DESIGN_NICKNAME = rosefinch_ha
export PLATFORM        = asap7

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
ASAP7_DIR    = $(FLOW_HOME)/platforms/asap7

# ============================================================================
# Synthesis
# ============================================================================

# Sources, include folders and defines come from the design description.
# The helper prints nothing when make expands it without arguments.
design_field = $(shell python3 -c 'import json, sys; a = sys.argv[1:]; \
  d = json.load(open(a[0])) if len(a) == 3 else {}; \
  print(" ".join(a[2] + str(v) for v in (d.get(a[1]) or [])) if d else "")' \
  $(DESIGN_JSON) $(1) $(2))

export VERILOG_FILES        := $(call design_field,files,$(PROJECT_DIR)/)
export VERILOG_INCLUDE_DIRS := $(call design_field,inc,$(PROJECT_DIR)/)
export VERILOG_DEFINES      := $(call design_field,defines,-D)
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(FLOW_DIR)/rosefinch_ha.sdc

# Slow corner for mapping. LVT comes first, so flops and clock buffers are
# LVT; synthesis gave 10% SLVT cells in this order.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =

# No FSM recoding: its extraction ran over 15 minutes on this design, and state
# registers keep their RTL names for the equivalence proof. No register is
# merged into a memory's read port: such a merge copies the read pointer
# into a flop with a numbered name, which no equivalence proof of an ECO can
# match (revision B specification, equivalence section).
export SYNTH_ARGS     = -noabc -nofsm -nordff

# Tracker and skid-buffer arrays stay in flops; SRAMs are instantiated
export SYNTH_MEMORY_MAX_BITS = 16384
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Directory and data-buffer SRAMs
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Both timing corners in every OpenROAD step
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DONT_USE_CELLS is given on make's command line by the project Makefile,
# because the platform overwrites it here. It adds DFFHQx4, which has no
# scan twin.

# ============================================================================
# Floorplan
# ============================================================================

# The outline is fixed at RTL freeze (specification section 13.1).
# outline.tcl derived it from the synthesized area at 46% utilization and
# 1.3:1, and derives it again only if these two are unset.
export DIE_AREA  = 0 0 268.542 206.550
export CORE_AREA = 1.404 1.080 267.138 205.470

export FLOORPLAN_UTILIZATION = 0.46
export FLOORPLAN_ASPECT      = 1.3
export FLOORPLAN_MARGIN      = 1.08

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/power_sources.tcl

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Placement
# ============================================================================

# The standard cells fill 37% of the core outside the macros and their
# halos after placement, and 41% after the tree of run signoff-2. At the
# platform's density of 0.60 the tracker packed its 10 um bins to 55-66%
# while the north-west stayed under 30%, and the router's open violations
# of signoff-2 followed the packing: 17 per bin at 50-59%, 20 to 23 at 70%
# and over, 6 or fewer under 30%. Most were M2 end-of-line keep-out beside
# the pins of abutting cells. One site of padding on each side spaces those
# pins, and a density of 0.50 over the padded cells (44%) keeps every bin at
# or under 53% in a trial placement, at the same placed slack.
export PLACE_DENSITY                      = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_post.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/resize_post.tcl

# Chains per clock domain, in the order of the scan ports. The SDC gives
# every scan port the clock of its chain from the same split.
export SCAN_CHAIN_DOMAINS = clk:13 mem_clk:2 cfg_clk:1

# ============================================================================
# Clock tree
# ============================================================================

# One tree for each clock port, of LVT BUFx12 with clock wires estimated on
# M5 (cts_pre.tcl). Repair waits until the SRAMs and clock gates hang on the
# register tree, the trees are balanced, the scan chains follow the leaves
# and the port delays count from the tree (cts_post.tcl). The flow unsets
# SDC_FILE before then, so the SDC goes under its own name.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export BLOCK_SDC_FILE         = $(SDC_FILE)

# Leaves of at most 12 registers within 30 um. The builder still leaves
# some leaves of small gated branches over 80 um wide (the snoop slots),
# whose clock pins exceed 60 ps of slew at TT.
# Iterations of the setup repair after the tree (cts_post.tcl)
export CTS_SETUP_REPAIR_ITERATIONS = 150

export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 30

# Hold margin from the shift of hold slack at FF between placement
# estimates (4_cts) and extraction (6_final) of run signoff-2, over the
# endpoints repaired to the margin (estimated slack 15 to 25 ps):
#
#   endpoints                          count   99th percentile   largest
#   D pins                             1,700   15.4 ps           20.2 ps
#   SI, launched on another leaf       2,784   22.1 ps           47.5 ps
#   SI, launched on its own leaf       2,355    1.8 ps            6.3 ps
#
# The margin is the 99th percentile of the first two together (16.1 ps).
# Launch and capture clocks of a same-leaf pair share every wire, so their
# shift stays small and hold_repair.tcl gives them 7 ps. The SRAM inputs
# need 50 ps of hold at every corner, so their hold buffers fill the macro
# channels.
export HOLD_SLACK_MARGIN  = 16
export SETUP_SLACK_MARGIN = 0

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl

# Timing is repaired after the tree. The repair at global route had not
# finished after 26 minutes in run signoff-1, so the last misses are left
# to the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# The detailed router works in windows sized from the global-routing
# cells, and its memory grew with the windows' halos to 40 GB in run
# signoff-2. Its windows are built from cells of twice the size, which
# halved that memory (runs/drt_memory.rst). It routes to its own end.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/droute_pre.tcl

# Antennas are repaired in the hook after global routing, so the stock
# repair there is skipped
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl

# ============================================================================
# Finishing
# ============================================================================

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl

# ============================================================================
# Every stage
# ============================================================================

export SKIP_REPORT_METRICS = 1
