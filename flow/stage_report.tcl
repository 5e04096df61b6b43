# ============================================================================
# stage_report.tcl  Timing and area of one stage's database
# ============================================================================

# Run by the flow's "run" target. REPORT_STAGE names the database,
# REPORT_PARASITICS gives placement, global_routing or a SPEF file, and
# SIGNOFF_MODE the mode of the SDC. Setup is read at the slow corner and
# hold at both.

set results $::env(RESULTS_DIR)
set stage   $::env(REPORT_STAGE)
set source  $::env(REPORT_PARASITICS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

proc annotate {source} {
  if {$source in {placement global_routing}} {
    estimate_parasitics -$source
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $source
    }
  }
}

# The SDC measures the tree when it is read, and its loads need the
# parasitics read again
annotate $source
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
annotate $source

foreach corner {slow fast} {
  puts [format "stage_report: %s %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" \
    $stage $::env(SIGNOFF_MODE) $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
puts "stage_report: setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
# SRAM clock pins against their clock's mean register arrival
set means [dict create]
foreach clock {clk mem_clk cfg_clk} {
  foreach corner {slow fast} {
    dict set means $clock $corner [mean_clock_arrival $clock $corner]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {clk wclk rclk}} {
      continue
    }
    set vertex [lindex [[get_pins "[$inst getName]/$name"] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      set line "stage_report: [$inst getName]/$name $clock"
      dict for {corner time} $corners {
        set offset [expr {[sta::time_sta_ui $time] - [dict get $means $clock $corner]}]
        append line [format " %s %+.1f ps" $corner $offset]
      }
      puts $line
    }
  }
}

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
report_cell_usage
