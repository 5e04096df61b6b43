# ============================================================================
# scan_stitch.tcl  Scan chains by clock domain and placement
# ============================================================================

# Chains never cross a clock domain, so no lockup latch is needed. Within a
# domain the flops are cut into equal vertical stripes, one a chain, and each
# stripe is walked up and down in bands so that neighbours in the chain are
# neighbours on the die. SDFH has only QN, so every stage inverts.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# Buffer placed at a port, to keep the port's own net short
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Chains per domain from config.mk, numbered in the order given
set chain 0
foreach entry $::env(SCAN_CHAIN_DOMAINS) {
  lassign [split $entry :] clock chains
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no flop in the $clock domain"
  }
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set count [llength $members]
  puts "scan_stitch: $clock has $count flops in $chains chains"

  for {set stripe 0} {$stripe < $chains} {incr stripe} {
    set first [expr {$stripe * $count / $chains}]
    set last  [expr {($stripe + 1) * $count / $chains - 1}]
    set part  [lrange $members $first $last]

    # Bands of 10 um, walked west to east and back
    set ordered {}
    set band_height [expr {10 * $dbu}]
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {[lindex $flop 1] / $band_height}] $flop
    }
    set reverse 0
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 0 [dict get $bands $band]]
      if {$reverse} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set reverse [expr {!$reverse}]
    }

    # scan_in -> buffer -> SI ... QN -> SI ... QN -> buffer -> scan_out
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: scan ports of chain $chain are missing"
    }
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [new_net "scan_chain_${chain}_in"]
      $scan_in connect $in_net
    }
    set in_buffer [port_buffer $scan_in "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $in_net
    set previous [new_net "scan_chain_${chain}_head"]
    [$in_buffer findITerm Y] connect $previous

    foreach flop $ordered {
      set inst [lindex $flop 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The tied-low output of the RTL gives way to the chain's tail
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
              odb::dbInst_destroy $tie
            }
          }
          odb::dbNet_destroy $old_net
        }
      }
    }
    set out_buffer [port_buffer $scan_out "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    set out_net [new_net "scan_chain_${chain}_out"]
    [$out_buffer findITerm Y] connect $out_net
    $scan_out connect $out_net

    puts "scan_stitch: chain $chain in $clock, [llength $ordered] flops"
    incr chain
  }
}

if {$chain != 16} {
  error "scan_stitch: SCAN_CHAIN_DOMAINS gives $chain chains, the design has 16"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Every SE pin, of the flops and of the clock gates, hangs on a tree sized
# by load. Pins are split in halves across the longer side until a group's
# pins and estimated wire stay under 60 fF within 50 um, and each group
# gets the smallest buffer that drives its load (BUFx8 up to 48 fF). The
# leaf buffers are grouped the same way, under 40 fF within 90 um and twice
# as far each level up, until one buffer is left for the port. Fixed squares
# had given the clock gates' SE pins 0.48 ns of slew at SS (limit 0.32).
set pending [$block findNet scan_enable_pending]
if {$pending eq "NULL"} {
  error "scan_stitch: the scan enable pins are not waiting on scan_enable_pending"
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [new_net scan_enable_port]
  [$block findBTerm scan_en] connect $scan_enable
}

# Clock gates' SE pins from the port's net, through any buffers on it
set gate_pins {}
set port_buffers {}
set nets [list $scan_enable]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_pins $iterm
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend port_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $pending
}

# Buffers left without loads go, the last found first
foreach inst [lreverse $port_buffers] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Loads as {x y fF object}, in dbu
set ::wire_capacitance 0.18
proc group_load {items} {
  set x_min 1e18
  set x_max -1e18
  set y_min 1e18
  set y_max -1e18
  set load 0.0
  foreach item $items {
    lassign $item x y capacitance
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    set load [expr {$load + $capacitance}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double($x_max - $x_min) / $dbu}]
  set height [expr {double($y_max - $y_min) / $dbu}]
  set wire [expr {$width + $height + 0.7 * sqrt([llength $items] * $width * $height)}]
  return [list [expr {$load + $::wire_capacitance * $wire}] [expr {max($width, $height)}]]
}

proc split_groups {items limit span} {
  lassign [group_load $items] load extent
  if {[llength $items] <= 1 || ($load <= $limit && $extent <= $span)} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_groups [lrange $sorted $half end] $limit $span]]
}

proc driver_for {load} {
  foreach {limit master} {12 BUFx2_ASAP7_75t_R 24 BUFx4_ASAP7_75t_R 48 BUFx8_ASAP7_75t_R} {
    if {$load <= $limit} {
      return $master
    }
  }
  return BUFx12_ASAP7_75t_R
}

# Pin capacitance from Liberty, once a master
proc pin_capacitance {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {![info exists ::pin_capacitance($master/$pin)]} {
    set ::pin_capacitance($master/$pin) \
      [get_property [lindex [get_lib_pins "*/$master/$pin"] 0] capacitance]
  }
  return $::pin_capacitance($master/$pin)
}

set items {}
foreach iterm [$pending getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend items [list $x $y [pin_capacitance $iterm] $iterm]
}

set level 0
set counts {}
while {1} {
  if {$level == 0} {
    set groups [split_groups $items 60 50]
  } else {
    set groups [split_groups $items 40 [expr {90 << ($level - 1)}]]
  }

  # Groups too far apart to merge under the limits take one driver
  if {$level > 0 && [llength $groups] == [llength $items]} {
    set groups [list $items]
  }
  set next {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set master [driver_for [lindex [group_load $group] 0]]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "scan_enable_${level}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [new_net "scan_enable_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [pin_capacitance [$buffer findITerm A]] [$buffer findITerm A]]
    incr index
  }
  lappend counts [llength $groups]
  set items $next
  incr level
  if {[llength $items] == 1} {
    break
  }
}
[lindex $items 0 3] connect $scan_enable
odb::dbNet_destroy $pending
puts "scan_stitch: scan enable tree of [join [lreverse $counts] { + }] buffers from the port down"

# Supplies of the new buffers
global_connect
