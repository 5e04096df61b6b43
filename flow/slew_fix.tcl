# ============================================================================
# slew_fix.tcl  Slew misses of a route of the whole netlist
# ============================================================================

# A route of the whole netlist lays every wire anew, and a long wire can
# come out with more capacitance than before. In run eco-10 the 160 um net
# from the input buffer input910 to place22632 rose from 35.3 fF in
# revision A's route to 40.9 fF, and its far end saw 383 ps at SS against
# the 320 ps allowed. A threshold-voltage twin of the driver gave 354 ps,
# so the swaps of vt_swap.tcl cannot mend it.
#
# Here each driver of a pin over the limit at the slow corner takes the
# smallest equivalent cell that brings every load of its net under the
# limit less SLEW_MARGIN percent, without lowering the worst setup slack
# below min(0, its value) or the worst hold slack below min(0, its value).
# Every other cell is locked while the detailed placer legalizes the
# resized ones, so only they move. SLEW_STAGE names the stage:
#
#   pre    ahead of the route of the whole netlist, on the ECO's placed
#          database (5_2_eco_grt) with the extraction of the database that
#          the ECO started from (SLEW_SPEF). Every pin over the library's
#          limit (SLEW_LIBRARY_LIMIT) less SLEW_MARGIN percent counts as a
#          miss, since the route can raise a net's load by that much; no
#          wire is laid, and 5_3_slew_pre is written for the route. Nets
#          that the ECO made have no extraction there and are timed with
#          their pins' load alone.
#   route  after the route and the swaps (the default), from the copy
#          5_9_slew_start with its own extraction (SLEW_SPEF). A pin over
#          the limit itself counts; the nets whose pins changed are routed
#          again with every other net held (route_held.tcl), and 5_route is
#          written. In run eco-10 that held route left corner-spacing
#          markers in revision B (runs/signoff_8.rst), which is why the
#          pre stage sizes with a margin first.
#
# With no miss, the start database goes on unchanged.

source $::env(SCRIPTS_DIR)/load.tcl

set stage route
if {[info exists ::env(SLEW_STAGE)]} {
  set stage $::env(SLEW_STAGE)
}
switch $stage {
  pre     { set start 5_2_eco_grt; set result 5_3_slew_pre }
  route   { set start 5_9_slew_start; set result 5_route }
  default { error "slew_fix: unknown SLEW_STAGE $stage" }
}
load_design $start.odb $start.sdc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLEW_SPEF)
}
set block [ord::get_db_block]
set margin [expr {1.0 - $::env(SLEW_MARGIN) / 100.0}]
if {$stage eq "pre"} {
  # The limit less the margin becomes the design's limit, so that the
  # report lists every pin within the margin; a candidate then has to meet
  # that reported limit itself
  set_max_transition [expr {$::env(SLEW_LIBRARY_LIMIT) * $margin}] [current_design]
  set margin 1.0
}

# Pins over the slow corner's slew limit: a list of {pin limit slew}
source [file join [file dirname [info script]] slew_report.tcl]
proc slew_misses {} {
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators -scene slow -digits 2
  }
  return [slew_report_misses $report]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Worst slew, in ps, over the loads of the nets on an instance's pins
proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

proc slacks {} {
  return [list [sta::worst_slack -scene slow -max] \
            [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]]
}

set misses [slew_misses]
puts "slew_fix: [llength $misses] pins over the slew limit at SS"
foreach miss $misses {
  puts "slew_fix:   [join $miss { }]"
}
if {[llength $misses] == 0} {
  file copy -force $::env(RESULTS_DIR)/$start.odb $::env(RESULTS_DIR)/$result.odb
  file copy -force $::env(RESULTS_DIR)/$start.sdc $::env(RESULTS_DIR)/$result.sdc
  puts "slew_fix: nothing to do, $result is $start"
  exit
}

remove_fillers
source [file join [file dirname [info script]] route_held.tcl]
set signatures [net_signatures]

set resized {}
set tried {}
foreach miss $misses {
  lassign $miss pin limit slew
  set net [get_nets -of_objects [get_pins $pin]]
  set driver_pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver_pin eq ""} {
    error "slew_fix: no driver for $pin"
  }
  set inst [sta::sta_to_db_inst [$driver_pin instance]]
  set name [$inst getName]
  if {[lsearch -exact $tried $name] >= 0} {
    continue
  }
  lappend tried $name
  set old [[$inst getMaster] getName]
  # The first of the corners' libraries stands for the cell's area and
  # equivalents
  set old_cell [lindex [get_lib_cells */$old] 0]
  set old_area [get_property $old_cell area]
  lassign [slacks] setup hold
  # The kit's names are FUNCTIONxSIZE_ASAP7_75t_FLAVOUR: the same function
  # in other sizes and flavours, with the same pins
  if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $old -> stem]} {
    error "slew_fix: $name: master $old has no size in its name"
  }
  set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
  set candidates [dict create]
  foreach cell [get_lib_cells */${stem}x*_ASAP7_75t_*] {
    set cell_name [get_property $cell name]
    if {$cell_name eq $old || [dont_use $cell_name] || [get_property $cell area] < $old_area
        || ![regexp "^${stem}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $cell_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL" || [lsort [lmap mterm [$master getMTerms] {$mterm getName}]] ne $pins} {
      continue
    }
    regexp {_(R|L|SL)$} $cell_name -> flavour
    dict set candidates $cell_name [list [get_property $cell area] [dict get {R 0 L 1 SL 2} $flavour]]
  }
  # Smallest first, and of one size the slowest flavour first
  set candidates [lmap {cell_name key} $candidates {list {*}$key $cell_name}]
  set candidates [lsort -real -index 0 [lsort -integer -index 1 $candidates]]
  set chosen ""
  foreach candidate $candidates {
    set cell_name [lindex $candidate 2]
    replace_cell $name $cell_name
    lassign [slacks] new_setup new_hold
    set worst [worst_load_slew $inst]
    if {$worst <= $limit * $margin && $new_setup >= min(0.0, $setup) && $new_hold >= min(0.0, $hold)} {
      set chosen $cell_name
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $name $old
    puts "slew_fix: $name ($old): no equivalent cell meets [expr {$limit * $margin}] ps, left"
    continue
  }
  lappend resized $name
  puts [format "slew_fix: %s from %s to %s: worst load slew %.1f ps (%s was %.1f)" \
          $name $old $chosen [worst_load_slew $inst] $pin $slew]
}

# Only the resized cells move
source [file join [file dirname [info script]] place_only.tcl]
place_only $resized slew_fix

set left [slew_misses]
puts "slew_fix: [llength $resized] drivers resized, [llength $left] pins over the limit on the old wires"
foreach miss $left {
  puts "slew_fix:   [join $miss { }]"
}
if {$stage eq "pre"} {
  orfs_write_db $::env(RESULTS_DIR)/$result.odb
  file copy -force $::env(RESULTS_DIR)/$start.sdc $::env(RESULTS_DIR)/$result.sdc
  puts "slew_fix: $result written, no wire laid"
  exit
}

set reroute [changed_nets $signatures]
puts "slew_fix: [dict size $reroute] nets routed again"
route_fill_write $reroute [changed_cells $signatures] 5_9_slew_droute
