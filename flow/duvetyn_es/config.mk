# ======================================================================
# config.mk: layout flow settings of the top level duvetyn_es
# ======================================================================

export DESIGN_NAME        = duvetyn_es
export DESIGN_NICKNAME    = duvetyn_es
export PLATFORM           = asap7

LEVEL_DIR                := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR              := $(abspath $(LEVEL_DIR)/../..)

# ----------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/duvetyn_es/synth/duvetyn_es.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(PROJECT_DIR)/constraints/duvetyn_es.sdc

# Slow corner, with RVT first for taps, ties and hold buffers
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT

# Partition abstract and timing view, and the PLL's views
PORT_LEF                  ?= $(PROJECT_DIR)/build/es_port/views/es_port.lef
PORT_LIB                  ?= $(PROJECT_DIR)/build/es_port/views/es_port_ss.lib
PLL_LEF                   ?= $(PROJECT_DIR)/views/es_pll.lef
PLL_LIB                   ?= $(PROJECT_DIR)/views/es_pll_ss.lib
export ADDITIONAL_LEFS     = $(PORT_LEF) $(PLL_LEF)
export ADDITIONAL_LIBS     = $(PORT_LIB) $(PLL_LIB)

# The repairs hold the top to the partition's port budgets as well as to
# its view (port_budgets.tcl). The margin covers the partition's own wire
# between a pin and its first or last cell, which flat timing counts to
# the top: up to 40 ps on the control pins.
export PORT_BUDGET_SDC     = $(PROJECT_DIR)/constraints/es_port.sdc
export PORT_BUDGET_VIEW    = $(PORT_LIB)
export PORT_BUDGET_MARGIN  = 40

# Repairs see the slow corner for setup and both corners for hold,
# each with the partition's and the PLL's view of that corner.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(PORT_LIB) $(PLL_LIB)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(subst _ss.lib,_ff.lib,$(PORT_LIB) $(PLL_LIB))

export NUM_CORES           = 6
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The outline follows the partition's abstract: a band of about 20 um
# along the south edge, the partitions above it up to the north edge,
# and a 3:1 die. 'tclsh outline.tcl die|core PARTITION.lef' gives these
# figures, and the macro placement stops if they no longer match.
export DIE_AREA            = 0 0 719.280 239.760
export CORE_AREA           = 1.080 1.080 718.200 239.760

export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export PRE_TAPCELL_TCL     = $(LEVEL_DIR)/band.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/post_pdn.tcl

# Rows stop 5.4 um beside a macro, so the channels and the side margins
# hold none, and 5 um below it, which clears the PLL keep-out of rails
# and leaves the partitions' pins a strip of their own.
export MACRO_ROWS_HALO_X   = 5.4
export MACRO_ROWS_HALO_Y   = 5

# The band is only 20 um tall, so cells keep just 1 um off the macros.
export MACRO_PLACE_HALO    = 1 1

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export FASTROUTE_TCL       = $(LEVEL_DIR)/fastroute.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The free lists crowd the band under the partitions, and at 0.60 one
# gcell there overflowed at global route.
export PLACE_DENSITY       = 0.55
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(LEVEL_DIR)/place_repair.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# cts_prepare.tcl places the trunk from the PLL and the band tree to one
# tap under each partition's clk pin, and hands the tap nets to the tree
# builder, which balances the registers of each tap against the
# partition's own insertion delay. The port budgets follow the tree, so
# timing is repaired in POST_CTS_TCL after the SDC is read again.
export PRE_CTS_TCL         = $(LEVEL_DIR)/cts_prepare.tcl
export POST_CTS_TCL        = $(LEVEL_DIR)/cts_repair.tcl
export TOP_FLOW_SDC        = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# The partitions cover most of the core, so the builder would otherwise
# give every clock net its non-default rule, also the leaf into each
# clk pin, and the gcell at the outer partitions' pins overflowed by one
# track. Half keeps the rule off the leaves.
export CTS_ARGS            = -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL \
                             -max_skew 30 -repair_clock_nets -apply_ndr half

# Hold is met with 20 ps in hand at the fast corner, for flat timing
# across both levels: with 10 ps, flat timing in shift at FF read
# scan_in[16] to its first flop at -0.5 ps.
export HOLD_SLACK_MARGIN   = 20

# ----------------------------------------------------------------------
# Routing and final layout
# ----------------------------------------------------------------------
# The partitions are hard macros with their own GDS. The PLL is a black
# box, and the memories inside the partitions have none either.
PORT_GDS                  ?= $(PROJECT_DIR)/build/es_port/final/es_port.gds
export ADDITIONAL_GDS      = $(PORT_GDS)
export GDS_ALLOW_EMPTY     = (fake.*|es_pll)

# The drop of the supply mesh is judged at sign-off from the bumps. The
# flow's own analysis would feed it over every strap and cannot price M8
# and M9, which the platform gives no resistance.
export PWR_NETS_VOLTAGES   =
export GND_NETS_VOLTAGES   =
