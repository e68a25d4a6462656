# ======================================================================
# write_spef.tcl: extracted parasitics of a saved layout at one corner
# ======================================================================

# Inputs from the environment: LAYOUT_DB, EXTRACTION_RULES,
# EXTRACTION_MODEL (the model of the rules for this corner), LAYOUT_OUT
read_db $::env(LAYOUT_DB)
define_process_corner -ext_model_index $::env(EXTRACTION_MODEL) corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(LAYOUT_OUT)
