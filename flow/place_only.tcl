# ============================================================================
# place_only.tcl  Legal placement of some cells, every other cell held
# ============================================================================

# An ECO's new and resized cells are legalized with every other placed cell
# locked, so that only they move ([frozen] counts moved cells). NAMES lists
# the cells that may move; LABEL starts the error message if a locked cell
# moved all the same.
proc place_only {names label} {
  set movable [dict create]
  foreach name $names {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [$inst getLocation]]
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst location
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      error "$label: [$inst getName] moved, although it was locked"
    }
  }
  check_placement -verbose
}
