# ============================================================================
# route_check.tcl  Router's rule check of one strip of a routed database
# ============================================================================

# Run by the flow's "run" target: CHECK_DB names the database without its
# suffix, CHECK_STRIP and CHECK_STRIPS the strip (from 0) and their count
# across the die, CHECK_REPORT the violation report to write. While nets
# are held as special wiring, the router does not check corner spacing,
# end-of-line spacing and some metal spacing between them and the nets
# that it routes (runs/fix_2.rst, section 7). Once the held nets are
# regular again, its checker sees those pairs, and route_again.tcl routes
# both nets of each again. A strip at a time keeps the checker's memory
# small: the whole die at once took 49 GB.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CHECK_DB).odb
set block [ord::get_db_block]

# Every layer, the grid's above M7 included
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]

set die [$block getDieArea]
set width [expr {([$die dx] + $::env(CHECK_STRIPS) - 1) / $::env(CHECK_STRIPS)}]
set x1 [expr {[$die xMin] + $::env(CHECK_STRIP) * $width}]
set x2 [expr {min($x1 + $width, [$die xMax])}]

set_thread_count $::env(NUM_CORES)
drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $::env(CHECK_REPORT) \
  -marker_name route_check
set markers [[$block findMarkerCategory route_check] getMarkerCount]
puts "route_check: strip $::env(CHECK_STRIP) of $::env(CHECK_STRIPS), x $x1 to $x2, $markers markers"
