# ============================================================================
# power_sources.tcl  Redistribution-layer landing points on the M9 straps
# ============================================================================

# The SoC's redistribution layer lands on each rail's M9 straps every 40 um
# in both directions. The points are written in the form of the sign-off
# configuration's power.sources.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch 40.0
set lines {}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  if {[llength $straps] == 0} {
    error "power_sources: $net_name has no M9 strap"
  }
  set points {}
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap lx ly ux uy
    set x [expr {($lx + $ux) / 2.0 / $dbu}]
    for {set y [expr {$pitch / 2}]} {$y * $dbu <= $uy} {set y [expr {$y + $pitch}]} {
      if {$y * $dbu >= $ly} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
