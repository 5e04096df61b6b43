# ============================================================================
# resize_post.tcl  Supplies of the repair buffers
# ============================================================================

# repair_design leaves its new buffers without supply connections
global_connect
