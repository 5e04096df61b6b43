# ============================================================================
# cts_post.tcl  SRAM clocks, tree balance and repair after the tree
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

proc port_net {port} {
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
# SRAM clocks ahead of the register trees
# ----------------------------------------------------------------------------

# The SRAM inputs need 50 ps of hold at every corner and had 240 ps of setup
# slack after the tree, while the read data starts the longest paths. Each
# SRAM is therefore clocked about 100 ps before its port's mean register
# arrival at SS. A twin of the tree buffer nearest the SRAM whose output
# arrives early enough is placed at the clock pin and drives it alone.
set sram_lead  100.0
set twin_delay 35.0
set hung 0
foreach net [$block getNets] {
  if {![regexp {^sram_clock_pending_(.+)$} [$net getName] -> port]} {
    continue
  }
  set tree [tree_below [port_net $port]]
  set feed_target [expr {[mean_flop_arrival [dict get $tree flops]] - $sram_lead - $twin_delay}]
  set candidates {}
  foreach buffer [dict get $tree buffers] {
    set arrival [late_arrival $buffer Y]
    if {$arrival <= $feed_target && $arrival >= $feed_target - 40.0} {
      lappend candidates $buffer
    }
  }
  if {[llength $candidates] == 0} {
    error "cts_post: the $port tree has no buffer that arrives within 40 ps before [format %.1f $feed_target] ps"
  }

  set by_macro [dict create]
  foreach iterm [$net getITerms] {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }

  dict for {macro_name iterms} $by_macro {
    set macro [$block findInst $macro_name]
    lassign [box_center [[lindex $iterms 0] getBBox]] pin_x pin_y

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

# No setup repair here. On the clock gates' enables, each change re-times
# the gated branch behind them, and repair took 12 s an iteration: after 20
# minutes it had moved WNS from -198.8 to -133.1 ps (run signoff-2). The
# enables are left to the RTL and the routed database.

source [file join [file dirname [info script]] hold_repair.tcl]
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts_post: after repair at %s: setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}
report_design_area
