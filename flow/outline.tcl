# ============================================================================
# outline.tcl  Die and core from the synthesized area
# ============================================================================

# A fixed outline (DIE_AREA and CORE_AREA in config.mk) wins once it is frozen
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesized standard cells plus macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at the starting utilization, long side west-east, on the site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set rows        [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {round($aspect * $core_height / $site_width)}]
set core_width  [expr {$sites * $site_width}]

# Margins in the same ratio keep the die at the core's aspect
set margin_y $::env(FLOORPLAN_MARGIN)
set margin_x [expr {round($aspect * $margin_y / $site_width) * $site_width}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]
puts [format "Outline: utilization %.2f%%, core aspect %.4f, die %.3f x %.3f um (aspect %.4f)" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}] $die_width $die_height \
  [expr {$die_width / $die_height}]]
