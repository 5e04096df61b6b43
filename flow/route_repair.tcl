# ============================================================================
# route_repair.tcl  Router's repair of the violations left in routed wiring
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_held.tcl]
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# The nets of each pair that the rule check found are routed again from
# their guides. The router routes every net that has a guide. The others
# lose their guides and keep their wires, which the router then reads as
# its own and checks against every rule, unlike held special wiring. Its
# repair iterations rip up and route again the nets in a window with a
# violation, old ones included.
set route [check_pair_nets $::env(ROUTE_AGAIN_CHECK)]
puts "route_repair: [dict size $route] nets in pairs of the rule check"
if {[dict size $route] == 0} {
  puts "route_repair: no violations"
  exit
}
destroy_wires $route
add_pin_guides $route
foreach net [$block getNets] {
  if {![dict exists $route [$net getName]]} {
    $net clearGuides
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

source $::env(PRE_DETAIL_ROUTE_TCL)
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -drc_report_iter_step 1 -verbose 1

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "route_repair: $unrouted nets without wires"

check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
