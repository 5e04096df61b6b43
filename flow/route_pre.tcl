# ============================================================================
# route_pre.tcl  Layer adjustments for global routing
# ============================================================================

# The first detailed route left most of its violations on M2 (end-of-line
# keep-out beside pins), where global routing had used 41% of the tracks.
# M2 and M3 keep more tracks free for pin access than the platform's 0.25.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
