# ============================================================================
# cts_pre.tcl  Clock wire model and SRAM clocks before the tree
# ============================================================================

# Clock nets route on M4 to M7 and their trunks on M5. The platform's clock
# estimate (51 ohm/um) is nearly three times M5's 19 ohm/um, which makes the
# tree builder insert too many levels.
set_wire_rc -clock -layer M5

# The tree builder puts macro clock pins on a macro tree of their own, which
# clocked the SRAMs well ahead of their flops. The SRAM clock pins wait on
# one undriven net per clock port until cts_post.tcl hangs them on that
# port's register tree.
set block [ord::get_db_block]

proc clock_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

set parked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_pre: [$inst getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    set port [clock_port_of $net]
    if {$port eq ""} {
      error "cts_pre: [$inst getName]/[[$iterm getMTerm] getName] is not on a clock port's net"
    }
    set pending [$block findNet "sram_clock_pending_$port"]
    if {$pending eq "NULL"} {
      set pending [odb::dbNet_create $block "sram_clock_pending_$port"]
    }
    $iterm disconnect
    $iterm connect $pending
    incr parked
  }
}
if {$parked == 0} {
  error "cts_pre: no SRAM clock pin found"
}
puts "cts_pre: $parked SRAM clock pins parked until the register trees are built"
