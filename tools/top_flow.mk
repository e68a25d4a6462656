# ======================================================================
# top_flow.mk: duvetyn_es layout flow to GDS on laypnr
# ======================================================================

TOP_BUILD     := $(BUILD)/duvetyn_es
TOP_WORK      := $(TOP_BUILD)/orfs
TOP_RESULTS   := $(TOP_WORK)/results/asap7/duvetyn_es/base
TOP_LOGS      := $(TOP_WORK)/logs/asap7/duvetyn_es/base
TOP_CONFIG    := $(ROOT)/flow/duvetyn_es/config$(GRADE_TAG).mk
TOP_TARGETS   := flow/duvetyn_es/floorplan_targets.toml
TOP_NETLIST   ?= $(TOP_BUILD)/synth/duvetyn_es.v
TOP_SDC       := $(ROOT)/constraints/duvetyn_es$(GRADE_TAG).sdc
TOP_THREADS   := 6
TOP_PNR       := /usr/local/bin/laypnr

# Views of the partition and the PLL; each can be set on make's command
# line, which the flow's own make sees too. The partition's rules in
# port_flow.mk build them from a clean checkout.
PORT_LEF      ?= $(BUILD)/es_port/views/es_port.lef
PORT_LIB      ?= $(BUILD)/es_port/views/es_port_ss.lib
PORT_GDS      ?= $(BUILD)/es_port/final/es_port.gds
PLL_LEF       ?= $(ROOT)/views/es_pll.lef
PLL_LIB       ?= $(ROOT)/views/es_pll_ss.lib

# Partition and PLL views of one corner: $(1) is SS, TT or FF
corner_tag     = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
top_view_libs  = $(subst _ss.lib,_$(call corner_tag,$(1)).lib,$(PORT_LIB) $(PLL_LIB))

# The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line. DFFHQx4 has no scan twin. The weak xp cells are barred
# by size, which leaves the HB*xp67 delay cells free: each edge input
# needs about 50 ps of hold padding against the mean clock arrival, one
# delay cell where plain buffers took four.
TOP_DONT_USE  := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                 INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* SDF* ICG* DFFHQx4*

# The netlist and SDC are the synthesis results that the flow starts
# from, so make must never rebuild them with its own synthesis. Stages
# call the flow's do- steps one at a time, as in port_flow.mk.
TOP_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(TOP_PNR) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
	PORT_LEF=$(PORT_LEF) PORT_LIB=$(PORT_LIB) PORT_GDS=$(PORT_GDS) PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_LIBS = $(SS_LIBS) $(PORT_LIB) $(PLL_LIB)
TOP_CHECK = python3 scripts/check_floorplan.py --targets $(TOP_TARGETS) --config $(TOP_CONFIG)

.PHONY: floorplan-duvetyn_es gpl-duvetyn_es place-duvetyn_es cts-duvetyn_es grt-duvetyn_es \
        route-duvetyn_es final-duvetyn_es image-duvetyn_es

# ----------------------------------------------------------------------
# Start: a new netlist or SDC restarts the flow at its first stage
# ----------------------------------------------------------------------
# The netlist counts by content, so a synthesis that gives the same
# netlist again leaves the layout as it is.
$(TOP_RESULTS)/1_2_yosys.v: $(call stamp,duvetyn_es-start)
	@mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/[1-6]_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

$(call stamp,duvetyn_es-start): $(TOP_NETLIST) FORCE
	+@$(CONTENT_STAMP) --product $(TOP_NETLIST) $@ $(TOP_SDC)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
# The flow does not see its hooks change, so each stage starts from
# nothing when the content of one of its own scripts, settings or views
# does, and every later stage follows. The flow's location, the barred
# cells, the thread count and laypnr's version count at the floorplan,
# as do the slow views, which the flow reads from its first step. The
# partition's views count by content, so a partition rebuilt to the same
# abstract and timing leaves the top alone. Its GDS enters the final
# stage by date, since every GDS written holds the time of writing.
TOP_FLOORPLAN := $(sort $(TOP_CONFIG) $(ROOT)/flow/duvetyn_es/config.mk) flow/common/scan.tcl $(addprefix flow/duvetyn_es/, \
	outline.tcl macro_place.tcl scan_swap.tcl band.tcl pdn.tcl post_pdn.tcl pll_join.tcl \
	bumps.tcl bump_pins.tcl pins.tcl fastroute.tcl)
TOP_STITCH    := flow/duvetyn_es/scan_stitch.tcl
TOP_REPAIR    := flow/duvetyn_es/place_repair.tcl flow/duvetyn_es/port_budgets.tcl constraints/es_port$(GRADE_TAG).sdc \
                 $(if $(GRADE_TAG),flow/duvetyn_es/place_spares.tcl flow/common/eco.tcl)
TOP_CTS       := flow/duvetyn_es/cts_prepare.tcl flow/duvetyn_es/cts_repair.tcl flow/duvetyn_es/port_budgets.tcl \
                 constraints/es_port$(GRADE_TAG).sdc \
                 $(if $(GRADE_TAG),flow/duvetyn_es/apb_tree.tcl flow/duvetyn_es/cts_repair_1125.tcl)

# The flow reads the fast views from its first step too, so they must
# exist; their content counts from the clock tree stage on
$(call stamp,duvetyn_es-floorplan): $(PORT_LEF) $(PORT_LIB) $(call top_view_libs,FF) FORCE
	+@$(CONTENT_STAMP) --set 'flow=$(FLOW_HOME)' --set 'dont_use=$(TOP_DONT_USE)' --set 'threads=$(TOP_THREADS)' \
	  --run 'laypnr=$(TOP_PNR) -version' --product $(PORT_LEF) --product $(PORT_LIB) \
	  $@ $(TOP_FLOORPLAN) $(PLL_LEF) $(PLL_LIB)
$(eval $(call source_stamp,duvetyn_es-gpl,$(TOP_STITCH)))
$(eval $(call source_stamp,duvetyn_es-place,$(TOP_REPAIR)))

$(call stamp,duvetyn_es-cts): $(call top_view_libs,FF) FORCE
	+@$(CONTENT_STAMP) $(addprefix --product ,$(filter $(BUILD)/%,$(call top_view_libs,FF))) \
	  $@ $(TOP_CTS) $(filter-out $(BUILD)/%,$(call top_view_libs,FF))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(call stamp,duvetyn_es-floorplan)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	$(TOP_ORFS) do-1_synth do-floorplan > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -n 40 $(TOP_BUILD)/floorplan.log; exit 1; }

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(call stamp,duvetyn_es-gpl)
	rm -f $(TOP_RESULTS)/[3-6]_*
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(TOP_BUILD)/gpl.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/gpl.log; exit 1; }

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(call stamp,duvetyn_es-place)
	rm -f $(TOP_RESULTS)/3_[45]_* $(TOP_RESULTS)/3_place.* $(TOP_RESULTS)/[4-6]_*
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(TOP_BUILD)/place.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/place.log; exit 1; }

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,duvetyn_es-cts)
	rm -f $(TOP_RESULTS)/[4-6]_*
	$(TOP_ORFS) do-cts > $(TOP_BUILD)/cts.log 2>&1 || { tail -n 40 $(TOP_BUILD)/cts.log; exit 1; }

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	rm -f $(TOP_RESULTS)/[56]_*
	$(TOP_ORFS) do-5_1_grt > $(TOP_BUILD)/grt.log 2>&1 || { tail -n 40 $(TOP_BUILD)/grt.log; exit 1; }

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	rm -f $(TOP_RESULTS)/5_[23]_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_BUILD)/route.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/route.log; exit 1; }

# Final database, DEF, SPEF and the GDS merged with the partition's. The
# steps are asked for one by one, since the flow's own finish target ran
# its report twice at once.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(PORT_GDS)
	rm -f $(TOP_RESULTS)/6_* $(TOP_LOGS)/6_*
	{ $(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc && \
	  $(TOP_ORFS) do-6_report && \
	  $(TOP_ORFS) do-gds; } > $(TOP_BUILD)/finish.log 2>&1 || { tail -n 40 $(TOP_BUILD)/finish.log; exit 1; }

# DEF copies for the checker, sign-off's early run and pictures
$(eval $(call source_stamp,duvetyn_es-def,flow/common/write_def.tcl))

$(TOP_BUILD)/%/duvetyn_es.def: $(TOP_RESULTS)/%.odb $(call stamp,duvetyn_es-def)
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_OUT=$@ $(TOP_PNR) -exit -no_init $(ROOT)/flow/common/write_def.tcl > $(@D)/write_def.log 2>&1

# ----------------------------------------------------------------------
# Targets through placement
# ----------------------------------------------------------------------
floorplan-duvetyn_es: $(TOP_BUILD)/2_floorplan/duvetyn_es.def
	$(TOP_CHECK) --stage floorplan --def $<

gpl-duvetyn_es: $(TOP_BUILD)/3_3_place_gp/duvetyn_es.def
	CHECK_DB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TOP_SDC) CHECK_LIBS="$(TOP_LIBS)" \
	CHECK_REPORT=$(TOP_BUILD)/3_3_place_gp/checks.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(TOP_PNR) -exit -no_init $(ROOT)/flow/common/gpl_checks.tcl > $(TOP_BUILD)/3_3_place_gp/checks.log 2>&1 \
	  || { grep FAULT $(TOP_BUILD)/3_3_place_gp/checks.log | head -n 40; exit 1; }
	$(TOP_CHECK) --stage gpl --def $<

# Placement is timed with an ideal clock
place-duvetyn_es: $(TOP_BUILD)/3_place/duvetyn_es.def
	$(call top_timing,3_place,SS,placement,0)
	$(TOP_CHECK) --stage place --def $<

# ----------------------------------------------------------------------
# Clock tree, routing and the final layout
# ----------------------------------------------------------------------
# Each stage reports setup and hold at SS and hold at FF, each corner in
# a session of its own.
cts-duvetyn_es: $(TOP_BUILD)/4_cts/duvetyn_es.def
	@grep -h "FLW-030[2-5]\|FLW-031[12]" $(TOP_BUILD)/cts.log | sed 's/^/  /'
	$(call top_timing,4_cts,SS,placement,1)
	$(call top_timing,4_cts,FF,placement,1)

# Global routing is judged before detailed routing: overflow and the
# band's congestion, then timing
grt-duvetyn_es: $(TOP_BUILD)/5_1_grt/duvetyn_es.def
	@grep -h "Total overflow\|GRT-0101\|GRT-0096" $(TOP_BUILD)/grt.log | tail -n 4 || true
	@mkdir -p $(TOP_BUILD)/5_1_grt
	LAYOUT_DB=$(TOP_RESULTS)/5_1_grt.odb CONGESTION_REPORT=$(TOP_BUILD)/5_1_grt/band_congestion.txt \
	  $(TOP_PNR) -exit -no_init $(ROOT)/flow/duvetyn_es/band_congestion.tcl > $(TOP_BUILD)/5_1_grt/band_congestion.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/5_1_grt/band_congestion.log; exit 1; }
	@cat $(TOP_BUILD)/5_1_grt/band_congestion.txt
	$(call top_timing,5_1_grt,SS,global_routing,1)
	$(call top_timing,5_1_grt,FF,global_routing,1)

route-duvetyn_es: $(TOP_RESULTS)/5_route.odb
	@grep -h "Total wire length\|Total number of violations" $(TOP_BUILD)/route.log | tail -n 2 || true

# Files that sign-off reads: the final DEF and the merged GDS
TOP_FINAL := $(TOP_BUILD)/final

final-duvetyn_es: $(TOP_FINAL)/duvetyn_es.def $(TOP_FINAL)/duvetyn_es.gds
	$(call top_timing,6_final,SS,$(TOP_RESULTS)/6_final.spef,1)
	$(call top_timing,6_final,FF,$(TOP_RESULTS)/6_final.spef,1)
	$(TOP_CHECK) --stage route --def $(TOP_FINAL)/duvetyn_es.def

# The flow's own final DEF leaves out the routing blockages of the PLL
# keep-out, so the DEF is written from the final database, which keeps
# them for the checker.
$(TOP_FINAL)/duvetyn_es.def $(TOP_FINAL)/duvetyn_es.gds: $(TOP_RESULTS)/6_final.odb $(call stamp,duvetyn_es-def)
	@mkdir -p $(TOP_FINAL)
	LAYOUT_DB=$< LAYOUT_OUT=$(TOP_FINAL)/duvetyn_es.def $(TOP_PNR) -exit -no_init $(ROOT)/flow/common/write_def.tcl \
	  > $(TOP_FINAL)/write_def.log 2>&1
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/duvetyn_es.gds

# One corner's timing of a stage: $(1) stage, $(2) corner, $(3) placement,
# global_routing or a SPEF file, $(4) 1 once the tree is built
define top_timing
	@mkdir -p $(TOP_BUILD)/$(1)
	LAYOUT_DB=$(TOP_RESULTS)/$(1).odb TIMING_SDC=$(TOP_SDC) \
	TIMING_LIBS="$(call corner_libs,$(2)) $(call top_view_libs,$(2))" \
	TIMING_PARASITICS=$(3) TIMING_TREE=$(4) TIMING_REPORT=$(TOP_BUILD)/$(1)/timing_$(2).txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(TOP_PNR) -exit -no_init $(ROOT)/flow/common/report_timing.tcl > $(TOP_BUILD)/$(1)/timing_$(2).log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/$(1)/timing_$(2).log; exit 1; }
	@echo "$(1) at $(2):"; head -n 3 $(TOP_BUILD)/$(1)/timing_$(2).txt | sed 's/^/  /'
endef

# ----------------------------------------------------------------------
# Picture of a saved stage, or of the routed top for the records
# ----------------------------------------------------------------------
# One micron a pixel keeps the 700 um die small enough for the records
TOP_IMAGE_RESOLUTION ?= 1.0

image-duvetyn_es: $(TOP_FINAL)/duvetyn_es.png

# The supply mesh on M8 and M9 would cover the die, so it is hidden
$(TOP_BUILD)/%/duvetyn_es.png: $(TOP_BUILD)/%/duvetyn_es.def
	DEF=$< PNG=$@ EXTRA_LEFS="$(PORT_LEF) $(PLL_LEF)" RESOLUTION=$(TOP_IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(ROOT)/flow/duvetyn_es/picture.tcl > $(@D)/image.log 2>&1

# ----------------------------------------------------------------------
# Worst setup path of each group of paths at one saved stage
# ----------------------------------------------------------------------
# make groups-duvetyn_es GROUPS_STAGE=5_1_grt, with the groups of
# flow/duvetyn_es/path_groups.txt; its functions are port_flow.mk's.
.PHONY: groups-duvetyn_es
groups-duvetyn_es:
	@mkdir -p $(TOP_BUILD)/$(GROUPS_STAGE)
	LAYOUT_DB=$(TOP_RESULTS)/$(GROUPS_STAGE).odb TIMING_SDC=$(TOP_SDC) TIMING_LIBS="$(call corner_libs,SS) $(call top_view_libs,SS)" \
	TIMING_PARASITICS=$(call groups_parasitics,$(GROUPS_STAGE),$(TOP_RESULTS)) TIMING_TREE=$(call groups_tree,$(GROUPS_STAGE)) \
	GROUPS_FILE=$(ROOT)/flow/duvetyn_es/path_groups.txt GROUPS_REPORT=$(TOP_BUILD)/$(GROUPS_STAGE)/groups_SS.rpt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_PNR) -exit -no_init $(ROOT)/flow/common/path_groups.tcl \
	  > $(TOP_BUILD)/$(GROUPS_STAGE)/groups_SS.log 2>&1 || { grep -h "FAIL\|Error" $(TOP_BUILD)/$(GROUPS_STAGE)/groups_SS.log; exit 1; }
	python3 scripts/path_groups.py $(TOP_BUILD)/$(GROUPS_STAGE)/groups_SS.rpt | tee $(TOP_BUILD)/$(GROUPS_STAGE)/groups_SS.txt
