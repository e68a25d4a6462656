# ======================================================================
# config_layer.mk: test settings that route above the partition's M6
# ======================================================================

export CORE_AREA         = 1.08 1.08 29.16 79.11
export MAX_ROUTING_LAYER = M7
