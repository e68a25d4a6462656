# ======================================================================
# write_abstract.tcl: LEF abstract of a placed block
# ======================================================================

# Every layer that the block uses is blocked over its whole area, so
# the parent routes across it on the layers above alone.
read_db $::env(LAYOUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_OUT)
