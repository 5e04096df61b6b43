# ============================================================================
# route_post.tcl  Antenna repair on the global route
# ============================================================================

# Diodes and jumpers go in before detailed routing, so one detailed route
# serves. ASAP7's LEFs carry no antenna rules, so the check has nothing to
# find on this kit.
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Supplies of the repair buffers
global_connect
