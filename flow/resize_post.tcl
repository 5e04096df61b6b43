# ============================================================================
# resize_post.tcl  Setup repair and supplies after placement
# ============================================================================

# Setup repair with placement parasitics. The floorplan's repair saw no
# wires, and the west-to-east crossing and the grant fan-out in the
# hazard-check cycle only show once cells are placed.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

# repair_design and repair_timing leave their new buffers without supply
# connections
global_connect
