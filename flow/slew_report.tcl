# ============================================================================
# slew_report.tcl  Pins over their limit in a max-slew report
# ============================================================================

# Each violated line gives {pin limit slew}. Any other line that names a
# violation stops the run, so that a changed report format is never read as
# a report without misses.
proc slew_report_misses {report} {
  set misses {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew]} {
      lappend misses [list $pin $limit $slew]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "slew_fix: unread line of the slew report: $line"
    }
  }
  return $misses
}
