# ============================================================================
# vt_apply.tcl  Threshold-voltage swaps made on the routed database
# ============================================================================

# VT_SWAPS lists the swaps of vt_swap.tcl, one "cell master" a line. Each is
# made with odb's swapMaster on the routed database (5_8_vt_start), and the
# script stops if a net loses or changes its wire.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_8_vt_start.odb 5_8_vt_start.sdc
set db    [ord::get_db]
set block [ord::get_db_block]

# Wires before, by their database id, which a destroyed and rebuilt wire
# does not keep
proc wire_ids {block} {
  set ids {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set ids [$net getName] [$wire getId]
    }
  }
  return $ids
}
set before [wire_ids $block]

# Swaps
set file [open $::env(VT_SWAPS)]
set swaps 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "vt_apply: no cell $name or master $master_name"
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth] || [[$inst getMaster] getHeight] != [$master getHeight]} {
    error "vt_apply: $master_name has another outline than [[$inst getMaster] getName]"
  }
  if {![$inst swapMaster $master]} {
    error "vt_apply: $name not swapped to $master_name"
  }
  incr swaps
}
close $file

# Wires after
set after [wire_ids $block]
if {$after ne $before} {
  set changed 0
  dict for {name id} $before {
    if {![dict exists $after $name] || [dict get $after $name] != $id} {
      incr changed
    }
  }
  error "vt_apply: $changed nets lost or changed their wires"
}
puts "vt_apply: $swaps cells swapped, [dict size $after] wires unchanged"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
