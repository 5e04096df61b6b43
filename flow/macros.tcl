# ============================================================================
# macros.tcl  Directory row and data-buffer group
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# SRAM instances by master, ordered by the number in the hierarchical name
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> first second]} {
      error "macros: [$inst getName] does not match $pattern"
    }
    lappend found [list $first $second $inst]
  }
  return $found
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Directory row along the north edge
# ----------------------------------------------------------------------------

# The pins of a fakeram lie on its west edge in R0. Within a bank the low
# macro (ways 0-3) is mirrored so that both pin edges face the channel; the
# banks stand back to back.
set directory [macros_of fakeram_256x128 {bank\D{0,3}([0-3])\D.*u_ram_(lo|hi)}]
if {[llength $directory] != 8} {
  error "macros: expected 8 directory macros, found [llength $directory]"
}
foreach entry $directory {
  lassign $entry bank half inst
  set bank_x [expr {$row_x + $bank * $bank_pitch}]
  if {$half eq "lo"} {
    place_at $inst $bank_x $row_y MY
  } else {
    place_at $inst [expr {$bank_x + $directory_width + $directory_channel}] $row_y R0
  }
}

# ----------------------------------------------------------------------------
# Data-buffer group in the south-east
# ----------------------------------------------------------------------------

# Two columns of two, pin edges facing the channel between the columns
set buffers [macros_of fakeregfile_128x64 {u_databuf.*u_ram([0-3])()}]
if {[llength $buffers] != 4} {
  error "macros: expected 4 buffer macros, found [llength $buffers]"
}
foreach entry $buffers {
  lassign $entry index unused inst
  set y [expr {$group_y + ($index / 2) * $buffer_height}]
  if {$index % 2 == 0} {
    place_at $inst $group_x $y MY
  } else {
    place_at $inst [expr {$group_x + $buffer_width + $buffer_channel}] $y R0
  }
}

# ----------------------------------------------------------------------------
# Room for the revision B changes
# ----------------------------------------------------------------------------

# Both ECOs add cells in the register block (north-west clear area) and in
# the intake's arbitration, which sits below bank 0 near the west edge.
# Partial blockages halve the placement density there, so that new cells
# land within a few microns of the logic they join.
set eco_density 50
set eco_areas [list \
  [list $core_lx $row_y $row_x $core_uy] \
  [list $core_lx [expr {$row_y - 60.0}] [expr {$row_x + $bank_pitch}] $row_y]]
foreach area $eco_areas {
  lassign $area lx ly ux uy
  set blockage [odb::dbBlockage_create $block \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setMaxDensity $eco_density
}
