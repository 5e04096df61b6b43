# ============================================================================
# signal_on_m8.mk  Flow settings that route signals on M8
# ============================================================================

# check_floorplan.py must fail on these: M8 carries power only.
export FLOORPLAN_UTILIZATION = 0.46
export FLOORPLAN_ASPECT      = 1.3
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.08
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M8
export SCAN_CHAIN_DOMAINS    = clk:13 mem_clk:2 cfg_clk:1
