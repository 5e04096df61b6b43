# ============================================================================
# route_again.tcl  A further route of the nets left in a violation
# ============================================================================

# Run by the flow's "run" target in the variant of a routed 5_route (the
# fix variant, an ECO variant). The nets named in the variant's router
# violation report lose their wires and are routed again from their
# guides, widened over their pins, with every other net held
# (route_held.tcl). ROUTE_AGAIN_SIGNOFF may name the violation list of a
# sign-off routing check (routing/violations.txt, lines "RULE/LAYER: NET
# and NET at X Y um"), whose nets are routed again too: the router does
# not see every rule against a held wire (two corner-spacing violations
# on M2 and M3 in ECO 1's trial route, run eco-4). Without violations it
# changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_held.tcl]

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set file [open $report]
set sources [regexp -all -inline {net:\S+} [read $file]]
close $file
set signoff_nets {}
if {[info exists ::env(ROUTE_AGAIN_SIGNOFF)] && $::env(ROUTE_AGAIN_SIGNOFF) ne ""} {
  set file [open $::env(ROUTE_AGAIN_SIGNOFF)]
  while {[gets $file line] >= 0} {
    if {[regexp {^[^:]+: (\S+) and (\S+) at } $line -> first second]} {
      lappend signoff_nets $first $second
    } elseif {[string trim $line] ne ""} {
      error "route_again: unread line in $::env(ROUTE_AGAIN_SIGNOFF): $line"
    }
  }
  close $file
}

if {[llength $sources] == 0 && [llength $signoff_nets] == 0} {
  puts "route_again: no violations in $report"
  exit
}

load_design 5_route.odb 5_route.sdc
set nets [violation_nets $report]
foreach name $signoff_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    # The list writes bus bits unescaped
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "route_again: no net $name"
  }
  if {![$net isSpecial]} {
    dict set nets $name $net
  }
}
if {[dict size $nets] == 0} {
  puts "route_again: no violations in $report"
  exit
}
puts "route_again: [dict size $nets] nets: [dict keys $nets]"

set_thread_count $::env(NUM_CORES)
set left [route_changed $nets {} 5_6_drt_again 0 \
  -output_drc $report \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1]

check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
