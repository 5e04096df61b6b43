# ============================================================================
# fix.tcl  Last fixes and reroute on the routed database
# ============================================================================

# Run by the flow's "run" target in the fix variant (make fix). ECO_SOURCE
# names the routed database of the base variant; the result goes out as
# this variant's 5_route.odb, from which the flow's finishing steps write
# revision A's 6_final.

source $::env(SCRIPTS_DIR)/load.tcl

file copy -force $::env(ECO_SOURCE).odb $::env(RESULTS_DIR)/5_0_routed.odb
file copy -force $::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/5_0_routed.sdc
load_design 5_0_routed.odb 5_0_routed.sdc
set_wire_rc -clock -layer M5
# Each stage of the flow sets the platform's dont-use list itself, and
# load_design does not: without it, the first pass of run fix-3 repaired a
# long reset wire with HB1xp67 delay cells (-111.9 ps after the reroute)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc timing_summary {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s at %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "eco: $label: setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The start's extraction comes from a session of its own (extract.tcl,
# ECO_SOURCE_SPEF), since extraction reorders the wires of the database
remove_fillers

set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}
timing_summary "routed"

# Nets as they stand, to find later which nets the fixes changed
source [file join [file dirname [info script]] route_held.tcl]
set signatures [net_signatures]

# ----------------------------------------------------------------------------
# Clock pins with slow edges
# ----------------------------------------------------------------------------

# A few leaf nets behind clock gates spread their registers over 30 um or
# more, and their clock pins see up to 130 ps at SS against the 60 ps
# allowed at TT. Such a net is split in two: a twin of its buffer, fed from
# the same net, takes the half of the sinks on the far side.
set slow_limit 55.0
set split_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slow_limit} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[lsearch -exact $split_nets $net] < 0} {
    lappend split_nets $net
  }
}

proc move_to_sinks {driver sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $driver setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $driver setPlacementStatus PLACED
}

set tree_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split 0
set moved 0
foreach net $split_nets {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco: clock net [$net getName] is left as it is"
    continue
  }

  # A leaf of two or three registers can lie 90 um from its buffer (run
  # fix-4, 114.5 ps at TT). Its buffer is moved to them instead.
  if {[llength $sinks] < 4} {
    move_to_sinks $driver $sinks
    incr moved
    continue
  }

  # Split along the longer side of the sinks' box
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -indices [expr {$axis == 0 ? $xs : $ys}]]
  set far [lrange $order [expr {[llength $order] / 2}] end]

  set input_net [[$driver findITerm A] getNet]
  # A later pass may split a leaf again, so the names take a number
  set suffix split
  for {set n 2} {[$block findInst "[$driver getName]_$suffix"] ne "NULL" ||
                 [$block findNet "[$net getName]_$suffix"] ne "NULL"} {incr n} {
    set suffix split$n
  }
  set twin [odb::dbInst_create $block $tree_master "[$driver getName]_$suffix"]
  set twin_net [odb::dbNet_create $block "[$net getName]_$suffix"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input_net
  [$twin findITerm Y] connect $twin_net
  set far_sinks {}
  foreach index $far {
    set iterm [lindex $sinks $index]
    $iterm disconnect
    $iterm connect $twin_net
    lappend far_sinks $iterm
  }
  move_to_sinks $twin $far_sinks

  # The buffer goes to the near half, which can lie far from it too
  set near_sinks {}
  foreach index [lrange $order 0 [expr {[llength $order] / 2 - 1}]] {
    lappend near_sinks [lindex $sinks $index]
  }
  move_to_sinks $driver $near_sinks
  incr split
}
puts "eco: $split clock nets split, $moved leaf buffers moved to their registers"

# ----------------------------------------------------------------------------
# Slew, capacitance and hold
# ----------------------------------------------------------------------------

# Changed nets take the resizer's estimate; the others keep the extraction
repair_design_helper

# Setup moved by 88 ps between the tree and global route in run int-2, and
# the global route is not repaired, so setup is repaired here against the
# extraction, ahead of hold. Buffer removal is left out: its slew estimate
# crashed the second pass on int-4's database (signal 11 in
# grt::GlobalRouter::getPinGridPositions).
repair_timing_helper -setup -skip_last_gasp -skip_buffer_removal \
  -max_iterations $::env(ECO_SETUP_REPAIR_ITERATIONS)
detailed_placement

source [file join [file dirname [info script]] hold_repair.tcl]
timing_summary "fixed, before the reroute"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Every net whose pins changed (new, resized or moved cells, split clock
# leaves, removed buffers) loses its wires and is routed again, with every
# other net held as it is (route_held.tcl). So are the nets that the
# router left in a violation.
set reroute [changed_nets $signatures]
set changed [dict size $reroute]

set report [open $::env(ECO_SOURCE_DRC)]
while {[gets $report line] >= 0} {
  foreach source [regexp -all -inline {net:\S+} $line] {
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute $name $net
    }
  }
}
close $report
puts "eco: [dict size $reroute] nets routed again ($changed with changed pins)"

orfs_write_db $::env(RESULTS_DIR)/5_1_eco_fixed.odb

# Route with the other nets held, fill and write (route_held.tcl)
route_fill_write $reroute [changed_cells $signatures] 5_4_eco_droute
