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

# Leaves drive the SE pins of one 10 um square, branches the leaves of a
# 40 um square, and the buffered scan_en port drives the branches.
set pending [$block findNet scan_enable_pending]
if {$pending eq "NULL"} {
  error "scan_stitch: the scan enable pins are not waiting on scan_enable_pending"
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [new_net scan_enable_port]
  [$block findBTerm scan_en] connect $scan_enable
}
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getMTerm] getName] eq "A"} {
  set scan_enable [[[lindex $port_loads 0] getInst] findITerm Y]
  set scan_enable [$scan_enable getNet]
}

proc tree_buffer {name master_name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set leaves [dict create]
foreach iterm [$pending getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend leaves [list [expr {$x / (10 * $dbu)}] [expr {$y / (10 * $dbu)}]] $iterm
}

set branches [dict create]
foreach key [dict keys $leaves] {
  lassign $key column row
  set pins [dict get $leaves $key]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  set leaf [tree_buffer "scan_enable_leaf_${column}_${row}" BUFx4_ASAP7_75t_R \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set net [new_net "scan_enable_leaf_net_${column}_${row}"]
  [$leaf findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  dict lappend branches [list [expr {$column / 4}] [expr {$row / 4}]] $leaf
}

foreach key [dict keys $branches] {
  lassign $key column row
  set members [dict get $branches $key]
  set sum_x 0
  set sum_y 0
  foreach leaf $members {
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set branch [tree_buffer "scan_enable_branch_${column}_${row}" BUFx4_ASAP7_75t_R \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set net [new_net "scan_enable_branch_net_${column}_${row}"]
  [$branch findITerm Y] connect $net
  foreach leaf $members {
    [$leaf findITerm A] connect $net
  }
  [$branch findITerm A] connect $scan_enable
}
odb::dbNet_destroy $pending
puts "scan_stitch: scan enable tree of [dict size $branches] branches and [dict size $leaves] leaves"

# Supplies of the new buffers
global_connect
