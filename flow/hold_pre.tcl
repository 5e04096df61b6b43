# ============================================================================
# hold_pre.tcl  Hold repair of an ECO ahead of its route of the whole netlist
# ============================================================================

# The route of the whole netlist lays the clock wires anew too. In run
# eco-11 of ECO 2 alone the leaf net of u_fb_port's cd_pin_clk branch came
# out 13 ps slower, and hold at FF on fb_cddata[0] to
# u_fb_port.cd_data_q[0] went from +8.3 ps (the start database's
# extraction on the placed ECO) to -1.5 ps in the flow and -3.1 ps in
# sign-off. An ECO adds no cell after its route, and that path's buffers
# were already at their slowest flavour, so the swaps could not mend it.
#
# Here, on the ECO's placed database after the slew sizing (5_3_slew_pre)
# and with the start database's extraction (HOLD_PRE_SPEF), hold is
# repaired with delay cells to HOLD_PRE_MARGIN ps at every corner, without
# lowering setup below zero. The new cells are legalized with every other
# cell locked, so that only they move, and 5_3_hold_pre is written for the
# route. Nets that the ECO made have no extraction here and are timed with
# their pins' load alone, as in the sizing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_slew_pre.odb 5_3_slew_pre.sdc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HOLD_PRE_SPEF)
}
set margin $::env(HOLD_PRE_MARGIN)
set block [ord::get_db_block]

# Endpoints with hold slack under the margin at a scene: a list of
# {pin slack}. sta::with_output_to_variable runs its body in a scope of its
# own, so the command is written out with its values.
proc hold_under {scene margin} {
  sta::with_output_to_variable report \
    "report_checks -path_delay min -scene $scene -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max $margin"
  set under {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
      lappend under [list $pin $slack]
    } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
      error "hold_pre: unparsed line: $line"
    }
  }
  return $under
}

proc hold_summary {label margin} {
  set counts {}
  foreach scene {fast slow} {
    lappend counts [llength [hold_under $scene $margin]]
  }
  puts [format "hold_pre: %s: hold %.2f ps at FF, %.2f ps at SS, setup %.2f ps at SS, endpoints under %s ps: %d at FF, %d at SS" \
          $label [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -min] \
          [sta::worst_slack -scene slow -max] $margin {*}$counts]
  return [sta::worst_slack -scene slow -max]
}

set setup_before [hold_summary "before" $margin]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# The platform bars the delay cells with every other xp cell
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose

# repair_timing puts its delay cells at the driver, and leaves an endpoint
# whose driver sends a long wire to it (the input buffers of fb_cddata and
# fb_wstrb send 160 um), since a delay cell there would break the slew
# limit. Such an endpoint gets a delay cell at its own pin: the smallest
# that brings its hold to the margin at both corners without lowering the
# worst setup slack below min(0, its value), or else the largest. The
# nets that the cell splits lose their extraction and are timed without
# wire, which makes the arrival at the cell early, so the choice errs
# towards more delay; the paths concerned have over 200 ps of setup slack.
set candidates {}
foreach size {1 2 3 4} {
  lappend candidates HB${size}xp67_ASAP7_75t_R
}
set setup_floor [expr {min(0.0, [sta::worst_slack -scene slow -max])}]
set at_pins 0
set seen {}
foreach scene {fast slow} {
  foreach entry [hold_under $scene $margin] {
    lassign $entry pin_name slack
    if {[dict exists $seen $pin_name]} {
      continue
    }
    dict set seen $pin_name 1
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set location [$inst getLocation]
    # insert_buffer appends a number to the names that it is given, so the
    # new cell is found as the driver of the endpoint's new net
    insert_buffer -buffer_cell [lindex $candidates 0] -load_pins $pin \
      -location [lmap coordinate $location {ord::dbu_to_microns $coordinate}] \
      -buffer_name hold_pre -net_name hold_pre_net
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set name [get_full_name [$driver instance]]
    if {[llength $driver] != 1 || [dict exists $before $name]} {
      error "hold_pre: no new delay cell ahead of $pin_name"
    }
    foreach cell $candidates {
      replace_cell $name $cell
      set hold [get_property $pin slack_min]
      set setup [sta::worst_slack -scene slow -max]
      if {$hold >= $margin && $setup >= $setup_floor} {
        break
      }
    }
    set chosen [[[[ord::get_db_block] findInst $name] getMaster] getName]
    puts [format "hold_pre: %s (%.2f ps at %s): %s ahead of it, hold %.2f ps, setup %.2f ps" \
            $pin_name $slack $scene $chosen $hold $setup]
    incr at_pins
  }
}
puts "hold_pre: $at_pins delay cells at endpoint pins"
set_dont_use $delay_cells

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "hold_pre: [llength $added] cells added"
foreach name $added {
  set inst [$block findInst $name]
  puts "hold_pre:   $name [[$inst getMaster] getName]"
}

# Only the new cells move
source [file join [file dirname [info script]] place_only.tcl]
place_only $added hold_pre

set setup_after [hold_summary "after" $margin]
if {$setup_after < min(0.0, $setup_before)} {
  error "hold_pre: setup fell from $setup_before to $setup_after ps"
}
orfs_write_db $::env(RESULTS_DIR)/5_3_hold_pre.odb
file copy -force $::env(RESULTS_DIR)/5_3_slew_pre.sdc $::env(RESULTS_DIR)/5_3_hold_pre.sdc
puts "hold_pre: 5_3_hold_pre written, no wire laid"
