# ======================================================================
# config.mk: layout flow settings of the partition es_port
# ======================================================================

export DESIGN_NAME        = es_port
export DESIGN_NICKNAME    = es_port
export PLATFORM           = asap7

LEVEL_DIR                := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR              := $(abspath $(LEVEL_DIR)/../..)

# ----------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/es_port/synth/es_port.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/constraints/es_port.sdc

# Slow corner, with RVT first for taps, ties and hold buffers
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY     = fake.*

# Repairs see the slow corner for setup and both corners for hold. The
# memory has a typical view alone, which stands in both.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Outline redrawn after the group clock gating: 8,180 um2 of cells, taps
# and memories at global placement, over 52% gives a core of 15,700 um2
# (the first synthesis gave 7,712 um2 and a core of 14,830). The shape
# keeps the top at 3:1, with eight partitions, a 56 um centre column and
# 8 um channels across, and a 21 um band and margin below them:
# 8 W + 120 = 3 (H + 21). Widths step by 0.432 um, on both the site and
# the M5 pin grid, heights by one row.
export DIE_AREA            = 0 0 74.736 218.43
export CORE_AREA           = 1.08 1.08 73.656 217.35

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/scan_swap.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/pins.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(LEVEL_DIR)/place_repair.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The tree rises from the clk pin on the south edge in BUFx12 cells of
# SLVT, which keep it near 230 ps at SS where LVT gave 280. The port
# budgets follow the tree, so timing is repaired in POST_CTS_TCL after
# the SDC is read again, which the flow no longer names.
export PRE_CTS_TCL         = $(LEVEL_DIR)/cts_prepare.tcl
export POST_CTS_TCL        = $(LEVEL_DIR)/cts_repair.tcl
export PORT_FLOW_SDC       = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS            = -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL \
                             -max_skew 30 -repair_clock_nets

# Hold is met with 10 ps in hand at the fast corner, 5 ps of it for
# flat timing across both levels, where hold reads a few ps worse.
export HOLD_SLACK_MARGIN   = 10
