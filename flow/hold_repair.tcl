# ============================================================================
# hold_repair.tcl  Hold repair with delay cells, then legal placement
# ============================================================================

# The margin is HOLD_SLACK_MARGIN (16 ps, derived in config.mk) for every
# endpoint but the scan inputs fed by a flop on their own clock leaf. Their
# hold slack moved by at most 6.3 ps from estimated to extracted parasitics
# in run signoff-2, so they are repaired to 7 ps in a second pass. A first
# pass at the full margin would put a delay cell on a tenth of them.
set same_leaf_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDFH* [[$driver getMaster] getName]] \
          && [[$driver findITerm CLK] getNet] eq $clock_net} {
      lappend same_leaf_inputs [get_pins "[$inst getName]/SI"]
    }
  }
}
puts "hold_repair: [llength $same_leaf_inputs] scan inputs fed from their own leaf"

# SKIP_CTS_HOLD_REPAIR = 1 leaves hold alone, for trials of the tree
if {![info exists ::env(SKIP_CTS_HOLD_REPAIR)] || $::env(SKIP_CTS_HOLD_REPAIR) != 1} {
  # The platform bars the delay cells with every other xp cell
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells

  if {[llength $same_leaf_inputs]} {
    set_false_path -hold -to $same_leaf_inputs
  }
  repair_timing_helper -hold
  if {[llength $same_leaf_inputs]} {
    unset_path_exceptions -hold -to $same_leaf_inputs
    set full_margin $::env(HOLD_SLACK_MARGIN)
    set ::env(HOLD_SLACK_MARGIN) 7
    repair_timing_helper -hold
    set ::env(HOLD_SLACK_MARGIN) $full_margin
  }
  set_dont_use $delay_cells
}

detailed_placement
check_placement -verbose
global_connect
