# ======================================================================
# config.mk: flow settings of the checker's own test layout
# ======================================================================

export CORE_AREA         = 1.08 1.08 29.16 79.11
export MAX_ROUTING_LAYER = M6
