# ============================================================================
# hold_repair.tcl  Hold repair with delay cells, then legal placement
# ============================================================================

# Hold repair may use the delay cells, which the platform bars together
# with every other xp cell, so fewer cells fill the SRAM channels.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
global_connect
