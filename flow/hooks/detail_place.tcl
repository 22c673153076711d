# =============================================================================
# detail_place.tcl : supply connections of cells added in placement
# =============================================================================

# Port, timing and repair buffers join no supply net until the global
# connections are applied again.
global_connect
