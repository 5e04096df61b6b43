# ============================================================================
# final_post.tcl  Extracted timing at each corner
# ============================================================================

# The final report reads the SPEF once for both corners, which leaves
# fast-corner hold a few ps off. Each corner gets its own copy here. A run
# without detailed routing has no SPEF and keeps the global-route estimate.
if {!$::env(SKIP_DETAILED_ROUTE)} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

foreach corner {slow fast} {
  puts [format "final: %s corner, setup %.1f ps (tns %.1f, %d endpoints), hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::endpoint_violation_count max] [sta::worst_slack -scene $corner -min]]
}
puts "final: hold violations [sta::endpoint_violation_count min]"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
