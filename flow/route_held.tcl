# ============================================================================
# route_held.tcl  Detailed route of changed nets, with every other net held
# ============================================================================

# The detailed router routes again every net that has a guide, so on a
# routed database a small change costs a whole route (runs/eco_3.rst). Here
# the nets to route lose their wires, and every other routed net is held:
# its wires are copied into special wiring, which the router keeps as it is
# and routes around, and the net is made special. After the route the copies
# are removed and the held nets are regular again, with the wires that they
# had before.
#
# Procedures:
#   net_signatures            net name -> its pins, with each cell's master,
#                             location and orientation
#   changed_nets SIGNATURES   nets that are new or whose signature differs
#   changed_cells SIGNATURES  cells that are new, moved or resized
#   nets_over_cells CELLS R   routed nets with M1 or M2 wiring over the cells
#   add_pin_guides NETS       guides over the nets' pins, for a route from
#                             older guides
#   route_changed NETS ...    remove the nets' wires, global route (or widen
#                             their guides), hold the others, detailed
#                             route, release the held nets; returns the
#                             nets left in a violation

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc changed_nets {before} {
  set changed [dict create]
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set changed $name [[ord::get_db_block] findNet $name]
    }
  }
  return $changed
}

# Cells that are new or whose master, place or orientation changed, from
# the pins of two sets of net signatures
proc cell_states {signatures} {
  set cells [dict create]
  dict for {name pins} $signatures {
    foreach pin $pins {
      if {[llength $pin] > 1} {
        dict set cells [lindex $pin 0] [lrange $pin 2 end]
      }
    }
  }
  return $cells
}

proc changed_cells {before} {
  set old [cell_states $before]
  set cells {}
  dict for {name state} [cell_states [net_signatures]] {
    if {![dict exists $old $name] || [dict get $old $name] ne $state} {
      lappend cells [[ord::get_db_block] findInst $name]
    }
  }
  return $cells
}

# Routed nets with a wire or via on M1 or M2 over one of the cells, where
# the cells have their pins and inner shapes (a held M2 wire across a new
# status flop of ECO 2 shorted into it, run eco-5). A held
# wire cannot move, and the router does not check it against a cell that
# was placed under it: ECO 2's first route in run eco-5 left two such
# shorts. These nets are routed again with the changed ones.
proc nets_over_cells {cells route} {
  set bin 10000
  set boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend boxes "$bx,$by" $entry
      }
    }
  }
  set nets [dict create]
  if {[dict size $boxes] == 0} {
    return $nets
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    $itr begin [$net getWire]
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {![string match -nocase VIA12* [$via getName]] &&
              ![string match -nocase VIA23* [$via getName]]} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set bx [expr {$x1 / $bin}]} {!$hit && $bx <= $x2 / $bin} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {!$hit && $by <= $y2 / $bin} {incr by} {
            if {![dict exists $boxes "$bx,$by"]} {
              continue
            }
            foreach entry [dict get $boxes "$bx,$by"] {
              lassign $entry cx1 cy1 cx2 cy2
              if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Copy of a net's wires as special wiring. Segments and patches become
# rectangles on their layer, vias stay vias at their origin.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes 0
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  $net setSpecial
  # The router rewrites the wires of every net that it reads, held ones
  # included, which lost the held nets' wires in run fix-2. The wire is
  # taken off the net for the route and put back afterwards.
  $wire detach
  lappend ::route_held_wires $net $wire
  return $shapes
}

proc hold_nets {route} {
  set ::route_held_wires {}
  set ::route_held_guides {}
  set held {}
  set shapes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    incr shapes [hold_net $net]
    # The router reads the guides of special nets too and stops on them
    # (DRT-0218), so they are kept aside and put back on release
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    lappend ::route_held_guides $net $guides
    $net clearGuides
    lappend held $net
  }
  puts "route_held: [llength $held] nets held with $shapes shapes"
  return $held
}

proc release_nets {held} {
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
  set lost 0
  foreach {net wire} $::route_held_wires {
    if {[$net getWire] ne "NULL"} {
      incr lost
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  set ::route_held_wires {}
  set rect [odb::new_Rect 0 0 0 0]
  foreach {net guides} $::route_held_guides {
    foreach entry $guides {
      lassign $entry layer via_layer x1 y1 x2 y2 congested on_term jumper
      $rect init $x1 $y1 $x2 $y2
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $guide setIsConnectedToTerm $on_term
      $guide setIsJumper $jumper
    }
  }
  set restored [expr {[llength [concat {*}[dict values $::route_held_guides]]]}]
  set ::route_held_guides {}
  puts "route_held: $restored guides put back"
  puts "route_held: [llength $held] nets released ($lost given wires by the router, which were removed)"
}

# Nets named in the router's pin-access errors, each pin written as
# instance/terminal
proc access_error_nets {log} {
  set block [ord::get_db_block]
  set nets [dict create]
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {![string match *DRT-1231* $line] && ![string match -nocase "*access point*" $line]} {
      continue
    }
    foreach word [split $line] {
      set word [string trim $word ".,:;()'\""]
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return $nets
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Nets named as sources in a router violation report
proc violation_nets {report_file} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $report_file]} {
    error "route_held: no violation report $report_file"
  }
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    foreach source [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $report
  return $nets
}

# Guides over each pin's cell on M1 to M3, for nets routed from guides
# that an earlier route made. The router chooses its access points again
# around the held wires, and a pin across two global cells can then be
# reached only from the cell that its guide misses: run fix-2 stopped on
# that (DRT-0215, then DRT-0218) for a held net routed again with its
# own guides. A box over the cell and half a global cell around it covers
# every access point and overlaps the pin's guide.
proc add_pin_guides {nets} {
  set tech [[ord::get_db] getTech]
  set layers {}
  foreach {name via_name} {M1 M2 M2 M3 M3 M3} {
    lappend layers [$tech findLayer $name] [$tech findLayer $via_name]
  }
  set margin 600
  set rect [odb::new_Rect 0 0 0 0]
  set added 0
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      $rect init [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      foreach {layer via_layer} $layers {
        odb::dbGuide_create $net $layer $via_layer $rect 0
        incr added
      }
    }
  }
  puts "route_held: $added pin guides added"
}

# route: dict of net name -> net; cells: the new, moved or resized cells,
# whose routed neighbours over them are routed too. Arguments after the
# log stem go to
# detailed_route and must include -output_drc. With global 1, the nets get
# a global route first (they have no guides, or guides that no longer fit
# their pins); with global 0 they are routed from the guides that they
# have, widened over their pins. A route that stops with DRT-1231 (a pin
# without access) is run again with the pin's net added. The violations
# that the route leaves are counted; the nets of a violation between a
# routed net and a held one can be routed again in a later session
# (route_again.tcl), since the router does not move held wires.
proc route_changed {route cells log_stem global args} {
  set block [ord::get_db_block]
  set drc_file [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  set over [nets_over_cells $cells $route]
  puts "route_held: [dict size $over] routed nets over the [llength $cells] changed cells added"
  set route [dict merge $route $over]
  destroy_wires $route
  puts "route_held: [dict size $route] nets to route"

  if {$global} {
    # The global router takes exactly the nets without wires. It runs once
    # in a session: a second global route in one session gave a guide
    # that missed a pin (DRT-0218 in run fix-2).
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -congestion_iterations 30 -verbose
  } else {
    add_pin_guides $route
  }

  for {set attempt 1} {1} {incr attempt} {
    set held [hold_nets $route]

    # The access points that the base route stored in the database make
    # the router crash as it writes its result back when nets are held
    # (a segmentation fault after a clean route of three nets in run
    # fix-2; the same route passed with them removed). The router finds
    # the access points again.
    foreach access_point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $access_point
    }

    # Routing windows of twice the global cell, as in the base flow
    source $::env(PRE_DETAIL_ROUTE_TCL)
    set log $::env(LOG_DIR)/${log_stem}_$attempt.log
    file delete $drc_file
    set failed [catch {tee -file $log [list detailed_route {*}$args]} message]
    release_nets $held
    if {!$failed} {
      break
    }
    if {$message ne "DRT-1231" || $attempt >= 3} {
      error "route_held: detailed route stopped with $message (attempt $attempt)"
    }
    set nets [access_error_nets $log]
    if {[dict size $nets] == 0} {
      error "route_held: DRT-1231 in $log names no net"
    }
    puts "route_held: DRT-1231, [dict size $nets] nets added: [dict keys $nets]"
    destroy_wires $nets
    add_pin_guides $nets
    set route [dict merge $route $nets]
  }

  set unrouted 0
  dict for {name net} $route {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    error "route_held: $unrouted nets left without wires"
  }
  set left [violation_nets $drc_file]
  puts "route_held: detailed route done in $attempt attempts, violations left on [dict size $left] nets"
  return $left
}

# The end of a repair session on a routed database: the changed nets and
# cells of a repair are routed with every other net held (route_changed,
# global route first), fill goes back in, and the database is written as
# the variant's 5_route. route: dict of net name -> net; cells: the new,
# moved or resized cells; log_stem: the router's log name.
proc route_fill_write {route cells log_stem} {
  set_thread_count $::env(NUM_CORES)
  route_changed $route $cells $log_stem 1 \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 -verbose 1

  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}
