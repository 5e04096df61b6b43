# ============================================================================
# eco_steps.tcl  Shared steps of the ECO scripts
# ============================================================================

# Objects are found by register name and by tracing nets, never by the
# generated names of gates or nets, so each ECO runs on revision A's
# database as well as on the other ECO's.

source $::env(SCRIPTS_DIR)/load.tcl

file copy -force $::env(ECO_SOURCE).odb $::env(RESULTS_DIR)/5_0_start.odb
file copy -force $::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/5_0_start.sdc
load_design 5_0_start.odb 5_0_start.sdc
set_wire_rc -clock -layer M5
# load_design does not set the platform's dont-use list; each flow stage does
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# The one flop whose name, without the mapping suffix and the escapes of
# its brackets, is the register
set flop_index [dict create]

proc find_flop {register} {
  if {[dict size $::flop_index] == 0} {
    foreach inst [$::block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set key [string map {\\ {}} [lindex [split [$inst getName] \$] 0]]
        dict lappend ::flop_index $key $inst
      }
    }
  }
  if {![dict exists $::flop_index $register] || [llength [dict get $::flop_index $register]] != 1} {
    error "$::eco_name: register $register is not one flop"
  }
  return [lindex [dict get $::flop_index $register] 0]
}

# Scan flops have QN only, so every register is read inverted
proc inverted {register} {
  return [[[find_flop $register] findITerm QN] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Inputs fed by net, through buffers, scan inputs left out
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend sinks {*}[sinks_of [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Registers whose outputs reach an input pin within depth gate levels
proc registers_behind {iterm depth} {
  set found [dict create]
  set front [list [$iterm getNet]]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# The copy of a net, through buffers of its tree, whose driver lies nearest
# to a cell
proc nearest_copy {net cell} {
  lassign [$cell getLocation] x y
  set best $net
  set best_distance inf
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach copy $front {
      set driver [driver_of $copy]
      if {$driver ne ""} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $best
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set new_cells {}
set touched_nets [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] $net
  }
}

# One gate: pins maps input pin names to nets; the output gets a net of the
# gate's name. The instance has its own name, because a written netlist may
# not give a wire and a cell one name.
proc gate {master name pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] "${::eco_name}_${name}_gate"]
  if {$inst eq "NULL"} {
    error "$::eco_name: cannot create $name of $master"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $::block "${::eco_name}_$name"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend ::new_cells $inst
  return $output
}

# Moves an input pin to another net
proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A scan flop named as synthesis names the register. It takes the clock
# leaf and scan enable of a neighbour in the same domain, and enters that
# neighbour's chain just ahead of it. A register that feeds its own next
# state gets its QN net made beforehand.
proc inverted_net {name} {
  return [odb::dbNet_create $::block "${::eco_name}_${name}_n"]
}

proc scan_flop {name d neighbour {output ""}} {
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx1_ASAP7_75t_L] $name]
  set clock [[$neighbour findITerm CLK] getNet]
  set enable [[$neighbour findITerm SE] getNet]
  set neighbour_si [$neighbour findITerm SI]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect $enable
  [$inst findITerm D] connect $d
  [$inst findITerm SI] connect [$neighbour_si getNet]
  if {$output eq ""} {
    set output [odb::dbNet_create $::block "${::eco_name}_[string map {. _ $ _ [ _ ] _} $name]"]
  }
  [$inst findITerm QN] connect $output
  reconnect $neighbour_si $output
  foreach net [list $clock $enable $d $output] {
    touch $net
  }
  lappend ::new_cells $inst
  return $output
}

# ----------------------------------------------------------------------------
# Placement and routing of the change
# ----------------------------------------------------------------------------

# New cells start at the mean of the cells they connect to, or at an anchor
# cell when one is given. Clock, scan and wide nets are left out of the
# mean, because their pins would pull a cell away from its logic. A new
# inverter fed by an existing cell starts at that cell, so that it drives
# the long wire. A cell that connects only to new cells waits for a later
# pass. Every other cell is locked for the legalizer, so only new cells
# move, and returns to PLACED afterwards.
proc place_new_cells {{anchor ""}} {
  set waiting [dict create]
  foreach inst $::new_cells {
    dict set waiting [$inst getName] $inst
  }
  set new_names [dict keys $waiting]
  while {[dict size $waiting] > 0} {
    set placed {}
    dict for {name inst} $waiting {
      set sum_x 0
      set sum_y 0
      set count 0
      set inverter [string match INV* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK SCAN POWER GROUND} ||
            [[$iterm getMTerm] getName] in {CLK SE SI} || [llength [$net getITerms]] > 12} {
          continue
        }
        if {($anchor ne "" || $inverter) && !($inverter && [$iterm isInputSignal])} {
          continue
        }
        set driver [driver_of $net]
        foreach other [expr {$inverter ? [list $driver] : [$net getITerms]}] {
          if {$other eq ""} {
            continue
          }
          set peer [$other getInst]
          if {[dict exists $waiting [$peer getName]]} {
            continue
          }
          lassign [$peer getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0 && $anchor ne ""} {
        lassign [$anchor getLocation] sum_x sum_y
        set count 1
      }
      if {$count > 0} {
        lappend placed [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    if {[llength $placed] == 0} {
      error "$::eco_name: [dict keys $waiting] connect to no placed cell"
    }
    foreach entry $placed {
      lassign $entry inst x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict unset waiting [$inst getName]
    }
  }

  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $new_names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells that moved or changed master since the start, for the move budget
proc count_moved {before} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      incr moved
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  return $moved
}

proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# Wires of every touched net are removed, and the global router, which
# leaves nets with wires alone, routes exactly those nets.
proc route_touched {} {
  dict for {name net} $::touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$::eco_name: [dict size $::touched_nets] nets to route again"
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 30 -verbose
}

# Worst setup and hold paths through the new cells, on global-route
# parasitics of the changed nets
proc report_new_paths {} {
  estimate_parasitics -global_routing
  set through [get_pins "${::eco_name}_*/*"]
  report_checks -path_delay max -through $through -fields {slew cap} -digits 1
  report_checks -path_delay min -through $through -fields {slew cap} -digits 1
  report_checks -path_delay min_max -through $through -group_path_count 12 -format end -digits 1
  puts "$::eco_name: worst setup [sta::worst_slack -max], hold [sta::worst_slack -min] over the block"
}
