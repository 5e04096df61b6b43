# ============================================================================
# cts_post.tcl  Gates, SRAMs, scan order and repair after the tree
# ============================================================================

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock buffer of the trees and of every buffer added here
set ::tree_buffer [lindex $::env(CTS_BUF_LIST) 0]
set tree_master [[ord::get_db] findMaster $::tree_buffer]

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Clock gates, buffers and flops of a port's tree below a net, reached
# through buffers alone
proc tree_below {net} {
  set found [dict create buffers {} gates {} flops {}]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          dict lappend found buffers $inst
          lappend nets $output
        }
      } elseif {[string match ICG* $master]} {
        dict lappend found gates $inst
      } elseif {[string match SDFH* $master]} {
        dict lappend found flops $inst
      }
    }
  }
  return $found
}

proc late_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc mean_flop_arrival {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [late_arrival $flop CLK]}]
  }
  return [expr {$sum / [llength $flops]}]
}

proc middle_arrival {inst pin corner} {
  set vertex [lindex [[get_pins "[$inst getName]/$pin"] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    return [sta::time_sta_ui [dict get $corners $corner]]
  }
  error "cts_post: [$inst getName]/$pin has no clock"
}

proc port_register {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc port_net {port} {
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [load_count $output] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {double(abs($xa - $xb) + abs($ya - $yb)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches against free registers
# ----------------------------------------------------------------------------

# The tree builder hangs the clock gates on the port's tree as plain sinks,
# so registers behind a gate arrived up to 80 ps before the free ones and
# the gates' own clock pins 120 to 240 ps before them. Each gate whose
# registers are early gets a chain of tree buffers at its clock pin, one
# for every 25 ps missing, which delays its enable check by as much.
foreach port {clk mem_clk cfg_clk} {
  for {set round 1} {$round <= 3} {incr round} {
    set tree [tree_below [port_net $port]]
    set target [mean_flop_arrival [dict get $tree flops]]
    set added 0
    foreach gate [dict get $tree gates] {
      set gated_net [[$gate findITerm GCLK] getNet]
      if {$gated_net eq "NULL"} {
        continue
      }
      set gated [dict get [tree_below $gated_net] flops]
      if {[llength $gated] == 0} {
        continue
      }
      set missing [expr {$target - [mean_flop_arrival $gated]}]
      if {$missing < 15.0} {
        continue
      }
      set count [expr {max(1, int($missing / 25.0))}]
      lassign [$gate getLocation] x y
      set clock_pin [get_pins "[$gate getName]/CLK"]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::tree_buffer -load_pins $clock_pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name "gate_delay_" -net_name "gate_delay_net_"
      }
      incr added $count
    }
    puts [format "cts_post: %s round %d, free registers at %.1f ps, %d gate delay buffers" $port $round $target $added]
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Free registers far from the mean
# ----------------------------------------------------------------------------

# Registers on port paths must be clocked within 55.6 ps of their clock's
# mean. A free register that a port drives and that is clocked more than
# 30 ps away, such as a reset synchronizer placed by its port, moves to the
# nearest leaf whose registers arrive within 10 ps of the mean, and is
# placed beside it.
set stray_limit 30.0
set moved_flops 0
foreach port {clk mem_clk cfg_clk} {
  set tree [tree_below [port_net $port]]
  set mean [mean_clock_arrival $port slow]
  set leaves {}
  foreach buffer [dict get $tree buffers] {
    set flops {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [$iterm getInst]
      }
    }
    if {[llength $flops] < 2} {
      continue
    }
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [middle_arrival $flop CLK slow]}]
    }
    if {abs($sum / [llength $flops] - $mean) < 10.0} {
      lappend leaves $buffer
    }
  }
  foreach flop [dict get $tree flops] {
    if {![port_register $flop]} {
      continue
    }
    set arrival [middle_arrival $flop CLK slow]
    if {abs($arrival - $mean) <= $stray_limit} {
      continue
    }
    set nearest ""
    foreach leaf $leaves {
      if {$nearest eq "" || [distance $leaf $flop] < [distance $nearest $flop]} {
        set nearest $leaf
      }
    }
    if {$nearest eq ""} {
      error "cts_post: no $port leaf near the mean for [$flop getName]"
    }
    lassign [$nearest getLocation] x y
    $flop setLocation $x $y
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$nearest findITerm Y] getNet]
    puts [format "cts_post: %s clocked at %.1f ps against the %s mean of %.1f ps, moved to %s" \
      [$flop getName] $arrival $port $mean [$nearest getName]]
    incr moved_flops
  }
}
if {$moved_flops} {
  remove_unloaded_buffers
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAM clocks ahead of the register trees
# ----------------------------------------------------------------------------

# The SRAM inputs need 50 ps of hold at every corner, and the directory's
# read data starts the longest paths (run int-4: 8 to 62 ps of read slack,
# over 360 ps on the inputs). Each directory SRAM is therefore clocked about
# 100 ps before its port's mean register arrival at SS. The data buffer's
# read data had 589 to 628 ps of slack in int-4 and its write inputs -28
# to -116 ps with 21 to 39 ps of hold, so its SRAMs lead by 50 ps. A twin
# of the tree buffer nearest the SRAM whose output arrives early enough is
# placed at the clock pin and drives it alone.
set sram_lead  [dict create fakeram_256x128 100.0 fakeregfile_128x64 50.0]
set twin_delay 35.0
set hung 0
foreach net [$block getNets] {
  if {![regexp {^sram_clock_pending_(.+)$} [$net getName] -> port]} {
    continue
  }
  set tree [tree_below [port_net $port]]
  set mean_arrival [mean_flop_arrival [dict get $tree flops]]

  set by_macro [dict create]
  foreach iterm [$net getITerms] {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }

  dict for {macro_name iterms} $by_macro {
    set macro [$block findInst $macro_name]
    lassign [box_center [[lindex $iterms 0] getBBox]] pin_x pin_y

    set feed_target [expr {$mean_arrival - [dict get $sram_lead [[$macro getMaster] getName]] - $twin_delay}]
    set candidates {}
    foreach buffer [dict get $tree buffers] {
      if {[string match "gate_clock_buffer_*" [$buffer getName]]} {
        continue
      }
      set arrival [late_arrival $buffer Y]
      if {$arrival <= $feed_target && $arrival >= $feed_target - 40.0} {
        lappend candidates $buffer
      }
    }
    if {[llength $candidates] == 0} {
      error "cts_post: the $port tree has no buffer that arrives within 40 ps before [format %.1f $feed_target] ps"
    }

    set nearest ""
    set best 0
    foreach buffer $candidates {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $buffer
        set best $distance
      }
    }

    # The twin goes just outside the macro's pin edge
    set macro_box [$macro getBBox]
    set width [$tree_master getWidth]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMin] - 2 * $dbu - $width}]
    } else {
      set x [expr {[$macro_box xMax] + 2 * $dbu}]
    }

    set twin [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$hung"]
    set twin_net [odb::dbNet_create $block "sram_clock_$hung"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$nearest findITerm Y] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation $x $pin_y
    $twin setPlacementStatus PLACED
    puts [format "cts_post: %s on %s, fed by %s (%.1f um away)" \
      $macro_name $port [$nearest getName] [expr {double($best) / $dbu}]]
    incr hung
  }
  odb::dbNet_destroy $net
}
if {$hung == 0} {
  error "cts_post: no SRAM clock was waiting for its tree"
}

global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balanced insertion delays
# ----------------------------------------------------------------------------

# Paths between the domains are single-cycle, so a tree more than 10 ps
# shorter than the longest at the slow corner gets a chain of clock buffers
# at its root. A buffer adds 12 to 22 ps there, so each round adds one for
# every 25 ps still missing and measures again, which never overshoots.
proc mean_arrivals {corner} {
  set means [dict create]
  foreach clock {clk mem_clk cfg_clk} {
    dict set means $clock [mean_clock_arrival $clock $corner]
  }
  return $means
}

# insert_buffer numbers both names from one counter, so the buffers and
# their nets need different stems to keep the netlist readable by Yosys.
proc root_delay {port count} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      break
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::tree_buffer -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "${port}_root_delay_" -net_name "${port}_root_net_"
  }
}

set before_slow [mean_arrivals slow]
set before_fast [mean_arrivals fast]
for {set round 1} {$round <= 5} {incr round} {
  set means  [mean_arrivals slow]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {clock mean} $means {
    set missing [expr {$target - $mean}]
    if {$missing > 10.0} {
      set count [expr {max(1, int($missing / 25.0))}]
      puts [format "cts_post: round %d, %s tree %.1f ps short, %d buffers" $round $clock $missing $count]
      root_delay $clock $count
      incr added $count
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

set after_slow [mean_arrivals slow]
set after_fast [mean_arrivals fast]
foreach clock {clk mem_clk cfg_clk} {
  puts [format "cts_post: %-8s mean arrival slow %6.1f -> %6.1f ps, fast %6.1f -> %6.1f ps" $clock \
    [dict get $before_slow $clock] [dict get $after_slow $clock] \
    [dict get $before_fast $clock] [dict get $after_fast $clock]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# Chains were stitched by position before the tree, so many scan-in pins
# were clocked tens of ps after the flop that feeds them, and hold repair
# put a delay cell on most of them. Each chain keeps its own flops, and so
# its domain, and is walked again leaf by leaf: flops of one leaf net in a
# row, nearest first, and between leaves the nearest one whose clock lets
# no scan-in pin be clocked more than 5 ps after the flop that feeds it
# (else the nearest). At the fast corner a
# flop's QN to the next flop's SI on the same leaf has at least 14.9 ps of
# hold slack (run signoff-2), so 5 ps of skew leaves it clear of the margin.
proc scan_input_after {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}


proc early_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_min_rise]
}

set scan_skew 5.0
set wire_before 0.0
set wire_after 0.0
set same_leaf 0
for {set chain 0} {$chain < 16} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set heads [scan_input_after $head]
  if {[llength $heads] != 1} {
    error "cts_post: scan_in\[$chain\] reaches [llength $heads] scan inputs"
  }
  set head_net [[lindex $heads 0] getNet]
  set next [lindex $heads 0]
  while {1} {
    set flop [$next getInst]
    lappend members $flop
    set output [[$flop findITerm QN] getNet]
    set following [scan_input_after $output]
    if {[llength $following] == 0} {
      break
    }
    if {[llength $following] > 1 || [llength $members] > 20000} {
      error "cts_post: chain $chain forks or loops after [$flop getName]"
    }
    set next [lindex $following 0]
  }
  set tail ""
  set nets [list $output]
  while {$tail eq "" && [llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "scan_out_buffer_*" [$inst getName]]} {
        set tail $iterm
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$tail eq ""} {
    error "cts_post: chain $chain does not end at its scan_out buffer"
  }

  # Leaves of the chain, with their arrival and centre
  set leaves [dict create]
  foreach flop $members {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {leaf flops} $leaves {
    set sum 0.0
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      set sum [expr {$sum + [early_arrival $flop CLK]}]
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $flops]
    lappend groups [list [expr {$sum / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}] $flops]
  }

  # The walk starts at the scan_out buffer and runs back to scan_in, so the
  # last flop sits by its port: a chain that ended across the die missed
  # the output budget by 338 ps.
  lassign [[$tail getInst] getLocation] at_x at_y
  set at_arrival -1e9
  set ordered {}
  while {[llength $groups]} {
    set pick -1
    set pick_distance 0
    set fallback -1
    set fallback_distance 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] arrival x y
      set span [expr {abs($x - $at_x) + abs($y - $at_y)}]
      if {$fallback < 0 || $span < $fallback_distance} {
        set fallback $index
        set fallback_distance $span
      }
      if {$arrival >= $at_arrival - $scan_skew && ($pick < 0 || $span < $pick_distance)} {
        set pick $index
        set pick_distance $span
      }
    }
    if {$pick < 0} {
      set pick $fallback
    }
    lassign [lindex $groups $pick] at_arrival group_x group_y flops
    set groups [lreplace $groups $pick $pick]
    while {[llength $flops]} {
      set nearest 0
      set nearest_distance -1
      for {set index 0} {$index < [llength $flops]} {incr index} {
        lassign [[lindex $flops $index] getLocation] x y
        set span [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$nearest_distance < 0 || $span < $nearest_distance} {
          set nearest $index
          set nearest_distance $span
        }
      }
      set flop [lindex $flops $nearest]
      set flops [lreplace $flops $nearest $nearest]
      lassign [$flop getLocation] at_x at_y
      lappend ordered $flop
    }
  }

  set ordered [lreverse $ordered]

  # No chain ends on a synchronizer's first stage
  if {[port_register [lindex $ordered end]] && [llength $ordered] > 1} {
    set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
  }

  set previous ""
  foreach flop $members {
    if {$previous ne ""} {
      set wire_before [expr {$wire_before + [distance $previous $flop]}]
    }
    set previous $flop
  }

  set previous ""
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    if {$previous eq ""} {
      $scan_input connect $head_net
    } else {
      $scan_input connect [[$previous findITerm QN] getNet]
      set wire_after [expr {$wire_after + [distance $previous $flop]}]
      if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
        incr same_leaf
      }
    }
    set previous $flop
  }
  $tail disconnect
  $tail connect [[$previous findITerm QN] getNet]
  puts [format "cts_post: chain %d, %d flops on %d leaves" $chain [llength $ordered] [dict size $leaves]]
}
puts [format "cts_post: scan chains reordered, %d links within a leaf, %.0f um of links before and %.0f um after" \
  $same_leaf $wire_before $wire_after]
remove_unloaded_buffers
estimate_parasitics -placement

# The reordered chains and the moved port registers bring new long wires
# that no placement repair has seen: in run int-2 they left 45 pins over
# the slew limit at SS (scan inputs) and the mem_clk reset synchronizer's
# first stage driving 55 fF, against 46 fF allowed.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints against the built tree, then repair
# ----------------------------------------------------------------------------

# Port delays now count from each clock's mean register arrival
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts_post: before repair at %s: setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}

# Setup repair against the built tree, ahead of hold repair. In run
# signoff-2 each change on a clock gate's enable re-timed the gated branch
# behind it and repair crawled (-198.8 to -133.1 ps in 20 minutes). With
# register-driven gate enables, the same repair on run int-1's tree took
# -140.3 to -68.6 ps in its first 30 iterations and to -59.4 ps in 90,
# at about 18 s an iteration after the first 30 (runs/int_1.rst). It stops
# after CTS_SETUP_REPAIR_ITERATIONS, and the routed database takes the
# rest. Its time is logged for the run record.
set repair_start [clock seconds]
repair_timing_helper -setup -skip_last_gasp -max_iterations $::env(CTS_SETUP_REPAIR_ITERATIONS)
puts [format "cts_post: setup repair took %d s" [expr {[clock seconds] - $repair_start}]]
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] hold_repair.tcl]
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts_post: after repair at %s: setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}
report_design_area
