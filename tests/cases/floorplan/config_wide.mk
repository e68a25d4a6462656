# ======================================================================
# config_wide.mk: test settings whose core is too large for the cells
# ======================================================================

export CORE_AREA         = 1.08 1.08 40.0 79.11
export MAX_ROUTING_LAYER = M6
