# ============================================================================
# droute_pre.tcl  Detailed-routing windows of twice the global cell
# ============================================================================

# The detailed router sizes its work windows from the global-routing cells,
# 0.57 um on this platform, and its memory grows with the windows' halos.
# Cells of twice that size halved its memory at each tenth of iteration 0
# in run drt-gcell (runs/drt_memory.rst). The guides keep their shapes and
# are aligned to the new cells by the router.
set grid  [[ord::get_db_block] getGCellGrid]
set die   [[ord::get_db_block] getDieArea]
set cells_x [$grid getGridX]
set cells_y [$grid getGridY]
set step_x [expr {2 * ([lindex $cells_x 1] - [lindex $cells_x 0])}]
set step_y [expr {2 * ([lindex $cells_y 1] - [lindex $cells_y 0])}]

$grid resetGrid
$grid addGridPatternX [lindex $cells_x 0] [expr {([$die xMax] - [lindex $cells_x 0]) / $step_x}] $step_x
$grid addGridPatternY [lindex $cells_y 0] [expr {([$die yMax] - [lindex $cells_y 0]) / $step_y}] $step_y
puts "droute_pre: global cells of $step_x x $step_y dbu for detailed routing"
