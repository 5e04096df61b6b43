# ============================================================================
# vt_swap.tcl  Last setup and hold repair by threshold-voltage swaps only
# ============================================================================

# Run by the flow's "run" target in the fix variant, after the reroute of
# the whole netlist: VT_SPEF names the extraction of the variant's 5_route
# (written by extract.tcl in a session of its own). Each reroute loses
# setup that the fix passes had reached on estimated wires (runs/fix_2.rst,
# sections 6 and 7; runs/fix_3.rst). A swap between the kit's RVT, LVT and
# SLVT twins keeps the cell's outline and pins, so the wiring stays as it is
# and the extraction stays valid: setup is repaired here to a small margin
# by swaps to faster twins, then at the endpoints left by swaps on their
# clock paths, and the last hold misses at FF by swaps of their data path's
# cells to slower twins. No cell moves and no wire changes; the
# script stops if a swap would change a cell's outline or pins. It writes
# the swaps to VT_SWAPS, and vt_apply.tcl makes them on the database.

source $::env(SCRIPTS_DIR)/load.tcl

file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_8_vt_start.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_8_vt_start.sdc
load_design 5_8_vt_start.odb 5_8_vt_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VT_SPEF)
}
set block [ord::get_db_block]
# Times in the platform's unit, ps
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin  $::env(VT_HOLD_MARGIN)

proc vt_summary {label} {
  foreach corner {slow fast} {
    puts [format "vt_swap: %s at %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "vt_swap: $label: setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}

# Each cell's master, place and orientation before the swaps
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# The twin of a master in another flavour: the kit's names end in _R, _L
# and _SL for RVT, LVT and SLVT
proc twin_master {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster "$stem$flavour"]
}

# Outline and pin shapes of two masters match
proc same_layout {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      return 0
    }
  }
  return 1
}

vt_summary "start"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Endpoints under a margin with the cells of the worst path to each, as
# names: path objects do not outlive a change of the netlist. The pins run
# from the endpoint back, so the list holds the data path, the launch
# register and then its clock path.
proc failing_paths {delay margin} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set cells {}
    set data 0
    set capture [[sta::sta_to_db_inst [[$end pin] instance]] getName]
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        set data 1
        continue
      }
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$db_inst getMaster] isSequential]} {
        # A slower launch register delays every path from it, which serves
        # hold where the data path has no cell or the clock tree is frozen
        if {$data && [$db_inst getName] ne $capture && [lsearch -exact $cells [$db_inst getName]] < 0} {
          lappend cells [$db_inst getName]
        }
        set data 1
        continue
      }
      if {$data && [lsearch -exact $cells [$db_inst getName]] < 0} {
        lappend cells [$db_inst getName]
      }
    }
    lappend found [list [get_full_name [$end pin]] $cells]
  }
  return $found
}

proc output_pin {name} {
  return [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}

# One swap of a cell to its twin of the given step (faster or slower),
# or "" where it has none of the same layout
proc twin_of {name step} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  if {![regexp {_(R|L|SL)$} [$master getName] -> flavour]} {
    return ""
  }
  set next [dict get [dict create faster {R L L SL SL {}} slower {SL L L R R {}}] $step]
  set flavour [dict get $next $flavour]
  if {$flavour eq ""} {
    return ""
  }
  set twin [twin_master $master $flavour]
  if {$twin eq "NULL" || ![same_layout $master $twin]} {
    return ""
  }
  return [$twin getName]
}

proc swap {name master} {
  # The cell has a view in each corner: one names it
  replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
}

# ----------------------------------------------------------------------------
# Setup: swaps to faster twins
# ----------------------------------------------------------------------------

# The resizer's swap move marks the cell's nets for an incremental global
# route, and without a global route in the session its first swap ended in
# a segmentation fault in the global router. The route here only serves
# that bookkeeping: the extraction stays the parasitics of every net.
global_route -congestion_iterations 30 -allow_congestion
est::set_parasitics_src detailed_routing
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp \
  -max_passes $::env(VT_SETUP_PASSES)
vt_summary "after setup swaps"

# The resizer's move may also take a cell of the same function and another
# layout (run eco-10: the hold buffer hold25953 from HB4xp67_ASAP7_75t_R,
# whose faster twins are not to be used, to BUFx4_ASAP7_75t_SL). Such a
# change would move pins under the wires, so it is undone here.
set undone 0
foreach inst [$block getInsts] {
  set master [lindex [dict get $before [$inst getName]] 0]
  if {[$inst getMaster] ne $master && ![same_layout $master [$inst getMaster]]} {
    puts "vt_swap: [$inst getName] from [$master getName] to [[$inst getMaster] getName] undone, another layout"
    swap [$inst getName] [$master getName]
    incr undone
  }
}
if {$undone > 0} {
  vt_summary "after $undone swaps to another layout undone"
}

# ----------------------------------------------------------------------------
# Setup: clock-path swaps at the endpoints still under the margin
# ----------------------------------------------------------------------------

# Where the data path has no slower cell left, the capture register goes to
# its faster twin, the clock buffers above it to slower twins and those
# above the launching register to faster ones, nearest first. Each swap is
# kept only if the endpoint gains, the worst setup slack stays at its value
# or the margin, the total does not fall, and hold at both corners stays at
# the margin or its old worst. In run fix-7, 78 data-path swaps left three
# endpoints at -8.6 ps, all behind the tracker's memory-command clock gate.

proc timing_state {end_pin} {
  return [list [get_property $end_pin slack_max] \
            [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
            [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]]
}

# Clock buffers from a register's clock pin up to the first other cell
proc clock_buffers {inst} {
  set found {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend found [[$driver getInst] getName]
    set iterm [[$driver getInst] findITerm A]
  }
  return $found
}

proc try_swap {end_pin name step} {
  global setup_margin hold_margin
  set twin [twin_of $name $step]
  if {$twin eq ""} {
    return 0
  }
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  lassign [timing_state $end_pin] slack wns tns hold
  swap $name $twin
  lassign [timing_state $end_pin] new_slack new_wns new_tns new_hold
  if {$new_slack > $slack && $new_wns >= min($wns, $setup_margin) && $new_tns >= $tns
      && $new_hold >= min($hold_margin, $hold)} {
    puts [format "vt_swap: %s from %s to %s: endpoint %.1f to %.1f ps, worst %.1f to %.1f ps, hold %.1f ps" \
            $name $master $twin $slack $new_slack $wns $new_wns $new_hold]
    return 1
  }
  swap $name $master
  return 0
}

# An ECO keeps the clock tree (its [frozen] table), so VT_CLOCK_BUFFERS=0
# leaves the clock buffers out and swaps only the capture register.
set clock_buffer_swaps [expr {![info exists ::env(VT_CLOCK_BUFFERS)] || $::env(VT_CLOCK_BUFFERS)}]
set clock_swaps 0
foreach path [failing_paths max $setup_margin] {
  set end_pin [get_pins [lindex $path 0]]
  set capture [[sta::sta_to_db_pin $end_pin] getInst]
  set launch ""
  set end [sta::find_timing_paths -path_delay max -to $end_pin -group_path_count 1]
  set first [lindex [[$end path] pins] 0]
  if {![$first is_top_level_port] && [[[sta::sta_to_db_inst [$first instance]] getMaster] isSequential]} {
    set launch [sta::sta_to_db_inst [$first instance]]
  }
  set tries [list [list [$capture getName] faster]]
  if {!$clock_buffer_swaps} {
    set launch ""
  }
  foreach name [expr {$clock_buffer_swaps ? [clock_buffers $capture] : {}}] {
    lappend tries [list $name slower]
  }
  if {$launch ne ""} {
    foreach name [clock_buffers $launch] {
      lappend tries [list $name faster]
    }
  }
  foreach entry $tries {
    if {[get_property $end_pin slack_max] >= $setup_margin} {
      break
    }
    incr clock_swaps [try_swap $end_pin {*}$entry]
  }
}
puts "vt_swap: $clock_swaps clock-path swaps"
vt_summary "after clock-path swaps"

# ----------------------------------------------------------------------------
# Hold at FF: a cell of the data path of each miss goes to a slower twin,
# from the start of the path on, while the setup slack through the cell keeps the
# setup margin and 30 ps more
# ----------------------------------------------------------------------------

# A path's pins run from the endpoint back, past the launch register to
# the clock port, so the cells of a hold miss include the launch clock
# path. Without VT_CLOCK_BUFFERS its buffers are left out by their clock
# nets: in eco-11 the hold step took five clock buffers of ECO 2 alone to
# slower twins, which its [frozen] check failed.
proc clock_cell {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set hold_swaps 0
for {set round 1} {$round <= $::env(VT_HOLD_ROUNDS)} {incr round} {
  set paths [failing_paths min $hold_margin]
  if {[llength $paths] == 0} {
    break
  }
  set swapped 0
  foreach path $paths {
    lassign $path end_name cells
    set end_pin [get_pins $end_name]
    if {[get_property $end_pin slack_min] >= $hold_margin} {
      continue
    }
    foreach name [lreverse $cells] {
      set twin [twin_of $name slower]
      if {$twin eq "" || (!$clock_buffer_swaps && [clock_cell $name])} {
        continue
      }
      set setup_slack [get_property [output_pin $name] slack_max]
      if {$setup_slack eq "" || $setup_slack < $setup_margin + 30} {
        continue
      }
      swap $name $twin
      incr swapped
      incr hold_swaps
      break
    }
  }
  puts "vt_swap: hold round $round: [llength $paths] endpoints under the margin, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}
vt_summary "after the swaps"

# ----------------------------------------------------------------------------
# Every change must be a swap between twins of one layout
# ----------------------------------------------------------------------------

set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "vt_swap: new cell $name"
  }
  lassign [dict get $before $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "vt_swap: cell $name moved"
  }
  if {[$inst getMaster] ne $master} {
    if {![same_layout $master [$inst getMaster]]} {
      error "vt_swap: $name changed from [$master getName] to [[$inst getMaster] getName], another layout"
    }
    incr swaps
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "vt_swap: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
puts "vt_swap: $swaps cells swapped ($hold_swaps of them to a slower twin for hold), none moved"

# The resizer's swaps took the wires off the swapped cells' nets (62 open
# nets in run fix-6's first sign-off), so this session's database is not
# written: vt_apply.tcl swaps the masters on the start database with odb
# alone, which keeps every wire.
set list [open $::env(VT_SWAPS) w]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne [lindex [dict get $before [$inst getName]] 0]} {
    puts $list [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $list
