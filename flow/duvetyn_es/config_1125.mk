# ======================================================================
# config_1125.mk: layout flow settings of the top at the 1.125 GHz grade
# ======================================================================

# The grade keeps the 1.0 GHz top's outline, pins, hooks and settings,
# and changes only what is given here. The partition's views come from
# make's command line, which names the grade's.
include $(dir $(DESIGN_CONFIG))config.mk

# ----------------------------------------------------------------------
# Netlist and constraints of the grade
# ----------------------------------------------------------------------
export SDC_FILE            = $(PROJECT_DIR)/constraints/duvetyn_es_1125.sdc
export PORT_BUDGET_SDC     = $(PROJECT_DIR)/constraints/es_port_1125.sdc

# ----------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_spares.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# apb_clk's root is delayed to the core tree before timing repair
export POST_CTS_TCL        = $(LEVEL_DIR)/cts_repair_1125.tcl
