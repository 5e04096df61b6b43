# ============================================================================
# place_post.tcl  Steps after global placement
# ============================================================================

# The partial blockages have spread global placement where the revision B
# cells will go. The legalizer takes a blockage as hard whatever its density
# and would evict every cell under it, so the blockages turn soft here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
