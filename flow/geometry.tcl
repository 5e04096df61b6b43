# ============================================================================
# geometry.tcl  Floorplan dimensions shared by pins and macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die [$block getDieArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

set site_width 0.054
set row_height 0.270

set directory_master [[ord::get_db] findMaster fakeram_256x128]
set buffer_master    [[ord::get_db] findMaster fakeregfile_128x64]
set directory_width  [um [$directory_master getWidth]]
set directory_height [um [$directory_master getHeight]]
set buffer_width     [um [$buffer_master getWidth]]
set buffer_height    [um [$buffer_master getHeight]]

# Directory row: four banks, each a facing pair around its logic channel
set directory_channel 16.200
set bank_pitch [expr {2 * $directory_width + $directory_channel}]
set row_x [expr {$core_ux - 4 * $bank_pitch}]
set row_y [expr {$core_ly + floor(($core_uy - $core_ly - $directory_height) / $row_height) * $row_height}]

# Buffer group: two facing columns, set back from the east edge by the
# memory interface
set buffer_channel   12.960
set memory_if_width  30.240
set group_width [expr {2 * $buffer_width + $buffer_channel}]
set group_x [expr {$core_ux - $memory_if_width - $group_width}]
set group_y $core_ly

# Clear area north-west of the row for the register block and north pins
set clear_width [expr {$row_x - $core_lx}]
if {$clear_width < 20.0} {
  error "geometry: the directory row leaves only $clear_width um at the north-west"
}
