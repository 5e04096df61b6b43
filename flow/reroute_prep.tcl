# ============================================================================
# reroute_prep.tcl  The fix passes' netlist and placement, without routing
# ============================================================================

# Run by the flow's "run" target in the reroute variant: REROUTE_SOURCE
# names the database of the last fix pass without its suffix. The fix
# passes route each changed net with every other net held as special
# wiring, and the router does not check corner and end-of-line spacing
# against held wiring; after every round of the rule check about two
# thirds of the pairs came back in new places (runs/fix_2.rst, sections 7
# and 8). The fix stage therefore ends with one detailed route of the whole
# netlist, in which no net is held: this script takes every signal net's
# wire, guides and the stored access points off the database, removes the
# fill cells, and writes the result as the variant's 4_cts.odb, from which
# the flow's own global and detailed route steps run as in the base flow.
# Cells, their places and masters, the supply grid and the special nets
# stay as they are; the script stops if any cell moved or changed master.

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
