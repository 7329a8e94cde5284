# ==============================================================================
# floorplan_bad.mk    Flow settings that route signals on M9
# ==============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
