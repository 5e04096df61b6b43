# ============================================================================
# check_place.tcl  Placed design against constraints, macros and supplies
# ============================================================================

# Run by the flow's "run" target once for each mode: func and shift as
# SIGNOFF_MODE gives them, and flow (SIGNOFF_MODE empty), the flow's own
# constraints with scan_en free. The layout is judged in func alone. The
# last line says whether the mode is clean.

set results $::env(RESULTS_DIR)
set mode    [expr {$::env(SIGNOFF_MODE) eq "" ? "flow" : $::env(SIGNOFF_MODE)}]
set failures {}

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A get_* that matches nothing stops the SDC itself
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "FAIL: SDC in $mode mode: $message"
  puts "check_place: $mode mode failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Unconstrained endpoints, missing port delays, unclocked registers and loops.
# With scan_en held at 1, OpenSTA passes no edge through a clock gate, so
# the registers behind the gates lose their clock in shift mode alone (sign-off
# times them). Unconstrained endpoints are judged in func and flow, where the
# shift paths are timed at the functional clocks.
if {$mode eq "shift"} {
  set passed [check_setup -verbose -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks]
} else {
  set passed [check_setup -verbose]
}
if {!$passed} {
  lappend failures "check_setup reports problems in $mode mode"
}

if {$mode ne "func"} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  if {[llength $failures]} {
    puts "FAIL: [lindex $failures 0]"
    puts "check_place: $mode mode failed with [llength $failures] failures"
    exit 1
  }
  puts "check_place: $mode mode clean"
  exit 0
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# M8 and M9 carry no resistance in the platform
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    lappend failures "check_power_grid fails on $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one; both are loaded
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
puts "setup violations: [sta::endpoint_violation_count max]"
puts "hold violations: [sta::endpoint_violation_count min]"
report_checks -path_delay max -scenes slow -fields {fanout net} -digits 1

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  puts "check_place: $mode mode failed with [llength $failures] failures"
  exit 1
}
puts "check_place: $mode mode clean"
