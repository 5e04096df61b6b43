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

# Buffers of a port's tree that drive flops, reached through buffers alone.
# Gated branches are left out, since the SRAM clocks are ungated.
proc register_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set drives_flops 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
          set drives_flops 1
          break
        }
      }
      if {$drives_flops} {
        lappend leaves $inst
      }
      lappend nets $output
    }
  }
  return $leaves
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# SRAM clocks on the register trees
# ----------------------------------------------------------------------------

# Each SRAM gets a twin of the nearest leaf buffer of its port's tree,
# placed at the SRAM's clock pin. The twin is fed one level above the leaf,
# from the input of the leaf's own driver, because its long input wire and
# the 25 fF clock pin otherwise clocked the SRAMs 30 to 60 ps after the
# flops, which doubled the hold repair at the SRAM inputs.
set hung 0
foreach net [$block getNets] {
  if {![regexp {^sram_clock_pending_(.+)$} [$net getName] -> port]} {
    continue
  }
  set leaves [register_leaves $port]
  if {[llength $leaves] == 0} {
    error "cts_post: the $port tree has no leaf buffer that drives flops"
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
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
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
    set feed [[$nearest findITerm A] getNet]
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set feed [[[$iterm getInst] findITerm A] getNet]
      }
    }
    [$twin findITerm A] connect $feed
    [$twin findITerm Y] connect $twin_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation $x $pin_y
    $twin setPlacementStatus PLACED
    puts [format "cts_post: %s on %s, beside leaf %s (%.1f um away)" \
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
set_propagated_clock [all_clocks]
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

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts_post: after repair at %s: setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}
report_design_area
