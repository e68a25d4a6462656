# ======================================================================
# config_1125.mk: layout flow settings of es_port at the 1.125 GHz grade
# ======================================================================

# The grade keeps the 1.0 GHz partition's outline, hooks and settings,
# and changes only what is given here.
include $(dir $(DESIGN_CONFIG))config.mk

# ----------------------------------------------------------------------
# Netlist and constraints of the grade
# ----------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/g1125/es_port/synth/es_port.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/constraints/es_port_1125.sdc

# ----------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_spares.tcl
