# ======================================================================
# top_flow.mk: duvetyn_es layout flow through placement on laypnr
# ======================================================================

TOP_BUILD     := $(BUILD)/duvetyn_es
TOP_WORK      := $(TOP_BUILD)/orfs
TOP_RESULTS   := $(TOP_WORK)/results/asap7/duvetyn_es/base
TOP_CONFIG    := $(ROOT)/flow/duvetyn_es/config.mk
TOP_TARGETS   := flow/duvetyn_es/floorplan_targets.toml
TOP_NETLIST   ?= $(TOP_BUILD)/synth/duvetyn_es.v
TOP_SDC       := $(ROOT)/constraints/duvetyn_es.sdc
TOP_THREADS   := 6
TOP_PNR       := /usr/local/bin/laypnr

# Views of the partition and the PLL; each can be set on make's command
# line, which the flow's own make sees too.
PORT_LEF      ?= $(BUILD)/es_port/views/es_port.lef
PORT_LIB      ?= $(BUILD)/es_port/views/es_port_ss.lib
PLL_LEF       ?= $(ROOT)/views/es_pll.lef
PLL_LIB       ?= $(ROOT)/views/es_pll_ss.lib

# The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line. DFFHQx4 has no scan twin.
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The netlist and SDC are the synthesis results that the flow starts
# from, so make must never rebuild them with its own synthesis.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(TOP_PNR) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
	PORT_LEF=$(PORT_LEF) PORT_LIB=$(PORT_LIB) PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_LIBS = $(SS_LIBS) $(PORT_LIB) $(PLL_LIB)
TOP_CHECK = python3 scripts/check_floorplan.py --targets $(TOP_TARGETS) --config $(TOP_CONFIG)

.PHONY: floorplan-duvetyn_es place-duvetyn_es gpl-duvetyn_es

# ----------------------------------------------------------------------
# Start: a new netlist or SDC restarts the flow at its first stage
# ----------------------------------------------------------------------
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	@mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/[1-6]_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------
# Stages: a changed hook or view restarts its stage and those after it
# ----------------------------------------------------------------------
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(wildcard flow/duvetyn_es/*) \
                                $(wildcard flow/common/*) $(PORT_LEF) $(PLL_LEF)
	rm -f $(TOP_RESULTS)/[2-6]_*
	$(TOP_ORFS) floorplan > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -n 40 $(TOP_BUILD)/floorplan.log; exit 1; }

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(PORT_LIB) $(PLL_LIB)
	rm -f $(TOP_RESULTS)/[3-6]_*
	$(TOP_ORFS) $@ > $(TOP_BUILD)/gpl.log 2>&1 || { tail -n 40 $(TOP_BUILD)/gpl.log; exit 1; }

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) place > $(TOP_BUILD)/place.log 2>&1 || { tail -n 40 $(TOP_BUILD)/place.log; exit 1; }

# DEF copies for the checker, sign-off's early run and pictures
$(TOP_BUILD)/%/duvetyn_es.def: $(TOP_RESULTS)/%.odb
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_OUT=$@ $(TOP_PNR) -exit -no_init $(ROOT)/flow/common/write_def.tcl > $(@D)/write_def.log 2>&1

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
floorplan-duvetyn_es: $(TOP_BUILD)/2_floorplan/duvetyn_es.def
	$(TOP_CHECK) --stage floorplan --def $<

gpl-duvetyn_es: $(TOP_BUILD)/3_3_place_gp/duvetyn_es.def
	CHECK_DB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TOP_SDC) CHECK_LIBS="$(TOP_LIBS)" \
	CHECK_REPORT=$(TOP_BUILD)/3_3_place_gp/checks.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(TOP_PNR) -exit -no_init $(ROOT)/flow/common/gpl_checks.tcl > $(TOP_BUILD)/3_3_place_gp/checks.log 2>&1 \
	  || { grep FAULT $(TOP_BUILD)/3_3_place_gp/checks.log | head -n 40; exit 1; }
	$(TOP_CHECK) --stage gpl --def $<

place-duvetyn_es: $(TOP_BUILD)/3_place/duvetyn_es.def
	DEF=$< PNG=$(TOP_BUILD)/3_place/duvetyn_es.png EXTRA_LEFS="$(PORT_LEF) $(PLL_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(ROOT)/flow/duvetyn_es/picture.tcl > $(TOP_BUILD)/3_place/picture.log 2>&1
	$(TOP_CHECK) --stage place --def $<
