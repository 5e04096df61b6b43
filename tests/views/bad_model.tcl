# ============================================================================
# bad_model.tcl  FF timing model written beside the slow corner
# ============================================================================

# With both corners in one session, write_timing_model gave the fast model
# the slow corner's clock-to-output. The model check has to reject this one.
set views $::env(VIEWS_DIR)
set work  $::env(CHECK_WORK)
set start [clock milliseconds]

suppress_msg 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $views/rosefinch_ha.v
link_design rosefinch_ha
read_sdc $work/func_undriven.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $views/rosefinch_ha.spef
}

write_timing_model -scene fast -library_name rosefinch_ha_ff -cell_name rosefinch_ha \
  $::env(CHECK_MODEL)

puts [format "bad_model: ff %.0f s" \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
