# ============================================================================
# views.tcl  Hand-off views of a finished database
# ============================================================================

set step    $::env(VIEWS_STEP)
set results $::env(VIEWS_RESULTS)
set views   $::env(VIEWS_DIR)
set design  $::env(DESIGN_NAME)
set start   [clock milliseconds]

# Libraries and database

# A timing model is written with its own corner's libraries alone. With
# both loaded, the fast model took the slow clock-to-output, which hides
# hold misses at the top.
switch $step {
  sdc     { set corners {slow fast} }
  model   { set corners [list $::env(VIEWS_CORNER)] }
  default { set corners {slow} }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/6_final.odb

switch $step {
  netlist {
    source $::env(SCRIPTS_DIR)/util.tcl
    write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_power.v
    set label "netlist"
  }

  abstract {
    # Signal wires and the grid cover M1 to M9 over the whole block, so each
    # used layer is blocked in full. The top then routes no wire into gaps
    # beside shapes that the abstract does not show.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set label "abstract"
  }

  sdc {
    # The SDC measures the tree when it is read
    set mode $::env(SIGNOFF_MODE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    foreach corner $corners {
      read_spef -corner $corner $results/6_final.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    set label "sdc $mode"
  }

  model {
    # write_timing_model adds the clock port's driving cell to every arc
    # (4 to 8 ps at FF), so the model reads the func SDC without drivers.
    set source [open $views/${design}_func.sdc]
    set undriven [open $views/work/${design}_func_undriven.sdc w]
    foreach line [split [read $source] \n] {
      if {![string match "set_driving_cell *" $line]} {
        puts $undriven $line
      }
    }
    close $source
    close $undriven

    set corner $::env(VIEWS_CORNER)
    set suffix [dict get {slow ss fast ff} $corner]
    read_sdc $views/work/${design}_func_undriven.sdc
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $results/6_final.spef
    write_timing_model -library_name ${design}_$suffix -cell_name $design \
      $views/${design}_$suffix.lib
    set label "model $suffix"
  }
}

puts [format "views: %-12s %6.0f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
