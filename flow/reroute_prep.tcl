# ============================================================================
# reroute_prep.tcl  The fix passes' netlist and placement, without routing
# ============================================================================

# The fix passes route their changed nets around held wiring, and the
# router does not check corner and end-of-line spacing against it
# (runs/fix_2.rst, sections 7 and 8). The stage therefore ends with one
# route of the whole netlist: the fill cells and every signal wire, guide
# and stored access point come off here, and the flow's own route steps run
# on the reroute variant's 4_cts.odb. REROUTE_SOURCE names the passes'
# database without its suffix.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(REROUTE_SOURCE).odb
set block [ord::get_db_block]

remove_fillers

proc placement {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                       [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set before [placement $block]

set nets 0
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
  $net clearGuides
}
# The detailed router finds the access points again (route_held.tcl)
set points 0
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
  incr points
}

if {[placement $block] ne $before} {
  error "reroute_prep: a cell moved or changed master"
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    error "reroute_prep: [$net getName] still has a wire"
  }
}
puts "reroute_prep: [dict size $before] cells kept, $wires wires of $nets signal nets and $points access points removed"

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
file copy -force $::env(REROUTE_SOURCE).sdc $::env(RESULTS_DIR)/4_cts.sdc
