# ============================================================================
# route_post.tcl  Antenna repair on the global route
# ============================================================================

# Diodes and jumpers go in before detailed routing, so one detailed route
# serves. ASAP7's LEFs carry no antenna rules, so the check has nothing to
# find on this kit.
repair_antennas -iterations 5

# Legality without the placement padding. The fix stage places its buffers
# and resized cells without it, and its reroute starts here too.
set_placement_padding -global -left 0 -right 0
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Supplies of the repair buffers
global_connect
