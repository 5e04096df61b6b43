#!/usr/bin/env tclsh
# ============================================================================
# slew_report_test.tcl  Slew report parser on a good and a bad report
# ============================================================================

source [file join [file dirname [info script]] ../../flow/slew_report.tcl]
set failures 0

# Report of OpenROAD's report_check_types -max_slew -violators -digits 2
set good {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
u2/Y                                  320.00 2121.70 -1801.70 (VIOLATED)
place22632/A                          320.00  383.41  -63.41 (VIOLATED)
}
set misses [slew_report_misses $good]
if {$misses ne {{u2/Y 320.00 2121.70} {place22632/A 320.00 383.41}}} {
  puts "FAIL good report read as: $misses"
  incr failures
} else {
  puts "pass good report: [llength $misses] misses"
}

# Changed formats must stop the reader
foreach line {
  {u2/Y                                  3.2e+02 2121.70 -1801.70 (VIOLATED)}
  {u2/Y                                  320.00 2121.70 -1801.70 (VIOLATED) slow}
  {u2/Y 320.00 (VIOLATED)}
} {
  if {[catch {slew_report_misses "Pin Limit Slew Slack\n$line\n"} message]} {
    puts "pass bad line stopped: $message"
  } else {
    puts "FAIL bad line read as: $message"
    incr failures
  }
}

exit [expr {$failures > 0}]
