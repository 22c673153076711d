# =============================================================================
# floorplan_m8.mk : floorplan check input with signals up to M8
# =============================================================================

DIE_WIDTH  = 228
DIE_HEIGHT = 152
export DMC_TRIAL_OUTLINE = 1
export MAX_ROUTING_LAYER = M8
