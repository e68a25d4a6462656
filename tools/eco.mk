# ======================================================================
# eco.mk: release 1.1 synthesis, bench and ECO stages
# ======================================================================

ECO_BUILD := $(BUILD)/eco

# The router is not known to give the same layout at every thread
# count, so the ECO stages run at a fixed one, which their stamps hold
ECO_THREADS := 4

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------
# The same script and settings as release 1.0. The netlists are the
# reference that the ECO'd layouts are proved against; the layouts
# themselves are not rebuilt from them.
# $(1) top, $(2) design file, $(3) SDC, $(4) black boxes, $(5) macro
# libraries, $(6) reset inputs
define eco_synth_level
.PHONY: eco-synth-$(1)
eco-synth-$(1): $(ECO_BUILD)/$(1)/synth/$(1).v

$(ECO_BUILD)/$(1)/synth/$(1).v: $(call stamp,eco-$(1)-synth)
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$$(@D) \
	SYNTH_FILES="$$(call design_files,$(2))" \
	SYNTH_SDC=$(3) \
	SYNTH_BLACKBOXES="$(4)" \
	SYNTH_RESETS="$(6)" \
	SYNTH_LIBS="$$(SS_LIBS)" \
	SYNTH_MACRO_LIBS="$(5)" \
	SYNTH_LEFS="$$(CELL_LEFS)" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_R H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_R L" \
	SYNTH_THREADS=$$(SYNTH_THREADS) \
	gatesyn --run-record $$(@D)/run_record.json tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }

$(call stamp,eco-$(1)-synth): $(ECO_SRC)/applied FORCE
	+@$$(CONTENT_STAMP) --set 'libs=$$(strip $$(SS_LIBS) $(filter /%,$(5)))' --set 'lefs=$$(strip $$(CELL_LEFS))' \
	  --set 'dont_use=$$(SYNTH_DONT_USE)' --run 'gatesyn=gatesyn --version' \
	  $$@ $(2) $(3) $$(call design_files,$(2)) $(filter-out /%,$(5)) tools/synth.tcl tools/synth.mk
endef

$(eval $(call eco_synth_level,es_port,designs/es_port_eco.json,constraints/es_port.sdc,,$(MEMORY_LIB),rst_n))
$(eval $(call eco_synth_level,duvetyn_es,designs/duvetyn_es_eco.json,constraints/duvetyn_es.sdc,es_port es_pll,$(TOP_MACRO_LIBS),rst_n apb_rst_n))

# ----------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------
# The file list is the patched design's RTL, less the PLL's black box,
# then the models of the PLL, the memory and the kit cells, and the bench.
ECO_BENCH_DIR  := $(ECO_BUILD)/bench
ECO_BENCH_BIN  := $(ECO_BENCH_DIR)/obj/Vduvetyn_es_tb
ECO_BENCH_JSON := designs/duvetyn_es_eco.json
eco_json        = $(shell python3 -c "import json,sys; d=json.load(open('$(ECO_BENCH_JSON)')); print($(1))")
ECO_BENCH_FILES = $(filter-out %/es_pll.sv,$(call eco_json,' '.join(d['files']))) \
                  $(addprefix $(ECO_SRC)/model/,es_pll_control.sv es_pll.sv fakeregfile_128x64.sv \
                  ICGx1_ASAP7_75t_R.sv TIEHIx1_ASAP7_75t_R.sv TIELOx1_ASAP7_75t_R.sv) \
                  $(call eco_json,' '.join(d['bench']['files']))
ECO_BENCH_RUNS  = $(call eco_json,' '.join(a.replace(' '$(comma)'$(comma)').replace('+test='$(comma)'') for a in d['bench']['plusargs']))

.PHONY: eco-bench eco-bench-build
eco-bench-build: $(ECO_BENCH_BIN)

$(ECO_BENCH_BIN): $(ECO_SRC)/applied $(ECO_BENCH_JSON)
	@mkdir -p $(ECO_BENCH_DIR)
	verilator $(VERILATOR_OPTS) -Mdir $(ECO_BENCH_DIR)/obj $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(ECO_BENCH_DIR)/build.log; exit 1)

# Every run of the patched design file, four at a time
eco-bench: eco-bench-build
	@rm -f $(ECO_BENCH_DIR)/*.log.run
	@printf '%s\n' $(ECO_BENCH_RUNS) | xargs -P $(BENCH_THREADS) -I {} sh -c \
	  'name=$$(echo {} | cut -d, -f1); args=$$(echo +test={} | tr , " "); \
	   $(ECO_BENCH_BIN) $$args +period_ns=$(REF_PERIOD_NS) > $(ECO_BENCH_DIR)/$$name.log 2>&1; true'
	@for run in $(ECO_BENCH_RUNS); do \
	  name=$$(echo $$run | cut -d, -f1); log=$(ECO_BENCH_DIR)/$$name.log; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); verdict=FAIL; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $$log; then verdict=pass; fi; \
	  printf '%-12s %-5s %s\n' $$name $$verdict "$$(grep -h '^FIGURE' $$log)"; \
	done | tee $(ECO_BENCH_DIR)/summary.txt
	@! grep -q ' FAIL ' $(ECO_BENCH_DIR)/summary.txt

# ----------------------------------------------------------------------
# Partition: the change on the 1.0 routed database
# ----------------------------------------------------------------------
# The ECO's layouts are a variant of the flow, so that its report and
# GDS steps run on them unchanged.
ECO_PORT_BUILD   := $(ECO_BUILD)/es_port
ECO_PORT_RESULTS := $(PORT_WORK)/results/asap7/es_port/eco
ECO_PORT_ORFS     = $(PORT_ORFS) FLOW_VARIANT=eco

$(call stamp,eco-es_port-place): FORCE
	+@$(CONTENT_STAMP) --set 'threads=$(ECO_THREADS)' $@ flow/es_port/eco.tcl flow/common/eco.tcl $(PORT_SDC)
$(call stamp,eco-es_port-route): FORCE
	+@$(CONTENT_STAMP) --set 'threads=$(ECO_THREADS)' $@ flow/common/eco_route.tcl

$(ECO_PORT_BUILD)/eco_placed.odb: $(PORT_RESULTS)/6_final.odb $(call stamp,eco-es_port-place)
	@mkdir -p $(@D)
	ECO_SLOW_LIBS="$(SS_LIBS) $(MEMORY_LIB)" ECO_FAST_LIBS="$(call corner_libs,FF) $(MEMORY_LIB)" ECO_SDC=$(PORT_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_START=$< ECO_SPEF=$(PORT_RESULTS)/6_final.spef ECO_PLACED=$@ ECO_REPORT_DIR=$(@D) ECO_THREADS=$(ECO_THREADS) \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/es_port/eco.tcl > $(ECO_PORT_BUILD)/eco_place.log 2>&1 \
	  || { tail -n 30 $(ECO_PORT_BUILD)/eco_place.log; exit 1; }
	@grep -h "FLW-031" $(ECO_PORT_BUILD)/eco_place.log

$(ECO_PORT_RESULTS)/6_1_fill.odb: $(ECO_PORT_BUILD)/eco_placed.odb $(call stamp,eco-es_port-route)
	@mkdir -p $(@D)
	rm -f $(ECO_PORT_RESULTS)/6_*
	cp $(PORT_RESULTS)/6_1_fill.sdc $(ECO_PORT_RESULTS)/6_1_fill.sdc
	ECO_THREADS=$(ECO_THREADS) ECO_PLACED=$< ECO_ROUTED=$@ ECO_LAYERS=M2-M6 ECO_DRC_REPORT=$(ECO_PORT_BUILD)/eco_route_drc.rpt \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/common/eco_route.tcl > $(ECO_PORT_BUILD)/eco_route.log 2>&1 \
	  || { tail -n 30 $(ECO_PORT_BUILD)/eco_route.log; exit 1; }
	@grep -h "Number of violations" $(ECO_PORT_BUILD)/eco_route.log | tail -n 1

$(ECO_PORT_RESULTS)/6_final.odb: $(ECO_PORT_RESULTS)/6_1_fill.odb
	rm -f $(ECO_PORT_RESULTS)/6_final.* $(PORT_WORK)/logs/asap7/es_port/eco/6_*
	{ $(ECO_PORT_ORFS) do-6_report && $(ECO_PORT_ORFS) do-gds; } > $(ECO_PORT_BUILD)/finish.log 2>&1 \
	  || { tail -n 40 $(ECO_PORT_BUILD)/finish.log; exit 1; }

ECO_PORT_FINAL := $(ECO_PORT_BUILD)/final

$(ECO_PORT_FINAL)/es_port.def $(ECO_PORT_FINAL)/es_port.gds: $(ECO_PORT_FINAL)/es_port.%: $(ECO_PORT_RESULTS)/6_final.odb
	@mkdir -p $(ECO_PORT_FINAL)
	cp $(ECO_PORT_RESULTS)/6_final.$* $@

# Timing of the ECO'd partition at one corner: $(1) corner
define eco_port_timing
	LAYOUT_DB=$(ECO_PORT_RESULTS)/6_final.odb TIMING_SDC=$(PORT_SDC) TIMING_LIBS="$(call corner_libs,$(1)) $(MEMORY_LIB)" \
	TIMING_PARASITICS=$(ECO_PORT_RESULTS)/6_final.spef TIMING_TREE=1 TIMING_REPORT=$(ECO_PORT_BUILD)/timing_$(1).txt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit -no_init $(ROOT)/flow/common/report_timing.tcl \
	  > $(ECO_PORT_BUILD)/timing_$(1).log 2>&1 || { tail -n 20 $(ECO_PORT_BUILD)/timing_$(1).log; exit 1; }
	@echo "ECO'd partition at $(1):"; head -n 3 $(ECO_PORT_BUILD)/timing_$(1).txt | sed 's/^/  /'
endef

.PHONY: eco-es_port
eco-es_port: $(ECO_PORT_FINAL)/es_port.def $(ECO_PORT_FINAL)/es_port.gds
	$(call eco_port_timing,SS)
	$(call eco_port_timing,FF)
	$(PORT_CHECK) --stage route --def $(ECO_PORT_FINAL)/es_port.def

# ----------------------------------------------------------------------
# Views of the ECO'd partition for the top
# ----------------------------------------------------------------------
# As for release 1.0: each corner in a session of its own, from the SDC
# less its set_driving_cell lines.
ECO_PORT_VIEWS := $(ECO_PORT_BUILD)/views

.PHONY: eco-views-es_port
eco-views-es_port: $(ECO_PORT_VIEWS)/es_port_ss.lib $(ECO_PORT_VIEWS)/es_port_tt.lib $(ECO_PORT_VIEWS)/es_port_ff.lib \
                   $(ECO_PORT_VIEWS)/es_port.lef

define eco_port_view
$(ECO_PORT_VIEWS)/es_port_$(1).lib: $(ECO_PORT_RESULTS)/6_final.odb $(PORT_VIEWS)/es_port_views.sdc
	@mkdir -p $$(@D)
	VIEW_DB=$$< VIEW_LIBS="$$(call corner_libs,$(2)) $$(MEMORY_LIB)" VIEW_SDC=$(PORT_VIEWS)/es_port_views.sdc \
	VIEW_SPEF=$(ECO_PORT_RESULTS)/6_final.spef VIEW_TREE=1 VIEW_NAME=es_port_$(1) VIEW_OUT=$$@ \
	PLATFORM_DIR=$$(PLATFORM_DIR) $(LAYPNR) -exit -no_init $(ROOT)/flow/common/write_timing_view.tcl \
	  > $(ECO_PORT_VIEWS)/es_port_$(1).log 2>&1 || { tail -n 20 $(ECO_PORT_VIEWS)/es_port_$(1).log; exit 1; }
endef
$(eval $(call eco_port_view,ss,SS))
$(eval $(call eco_port_view,tt,TT))
$(eval $(call eco_port_view,ff,FF))

$(ECO_PORT_VIEWS)/es_port.lef: $(ECO_PORT_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_OUT=$@ $(LAYPNR) -exit -no_init $(ROOT)/flow/common/write_abstract.tcl > $(@D)/abstract.log 2>&1

# ----------------------------------------------------------------------
# Top: the change on the 1.0 routed database, with the ECO'd partition
# ----------------------------------------------------------------------
ECO_TOP_BUILD   := $(ECO_BUILD)/duvetyn_es
ECO_TOP_RESULTS := $(TOP_WORK)/results/asap7/duvetyn_es/eco
ECO_PORT_LEF    := $(ECO_PORT_VIEWS)/es_port.lef
ECO_PORT_LIB    := $(ECO_PORT_VIEWS)/es_port_ss.lib
ECO_PORT_GDS    := $(ECO_PORT_FINAL)/es_port.gds
ECO_TOP_ORFS     = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(TOP_PNR) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
	PORT_LEF=$(ECO_PORT_LEF) PORT_LIB=$(ECO_PORT_LIB) PORT_GDS=$(ECO_PORT_GDS) PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(call stamp,eco-duvetyn_es-place): FORCE
	+@$(CONTENT_STAMP) --set 'threads=$(ECO_THREADS)' $@ flow/duvetyn_es/eco.tcl flow/common/eco.tcl $(TOP_SDC)
$(call stamp,eco-duvetyn_es-route): FORCE
	+@$(CONTENT_STAMP) --set 'threads=$(ECO_THREADS)' $@ flow/common/eco_route.tcl

$(ECO_TOP_BUILD)/eco_placed.odb: $(TOP_RESULTS)/6_final.odb $(ECO_PORT_LIB) $(ECO_PORT_LEF) $(call stamp,eco-duvetyn_es-place)
	@mkdir -p $(@D)
	ECO_SLOW_LIBS="$(SS_LIBS) $(MEMORY_LIB) $(ECO_PORT_LIB) $(PLL_LIB)" ECO_SDC=$(TOP_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_START=$< ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_PLACED=$@ ECO_REPORT_DIR=$(@D) ECO_THREADS=$(ECO_THREADS) \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/duvetyn_es/eco.tcl > $(ECO_TOP_BUILD)/eco_place.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP_BUILD)/eco_place.log; exit 1; }
	@grep -h "FLW-031" $(ECO_TOP_BUILD)/eco_place.log

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(ECO_TOP_BUILD)/eco_placed.odb $(call stamp,eco-duvetyn_es-route)
	@mkdir -p $(@D)
	rm -f $(ECO_TOP_RESULTS)/6_*
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	ECO_THREADS=$(ECO_THREADS) ECO_PLACED=$< ECO_ROUTED=$@ ECO_LAYERS=M2-M7 ECO_DRC_REPORT=$(ECO_TOP_BUILD)/eco_route_drc.rpt \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/common/eco_route.tcl > $(ECO_TOP_BUILD)/eco_route.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP_BUILD)/eco_route.log; exit 1; }
	@grep -h "Number of violations" $(ECO_TOP_BUILD)/eco_route.log | tail -n 1

# The flow's final report reads the partition's views of every corner
$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_RESULTS)/6_1_fill.odb $(ECO_PORT_GDS) \
                                $(ECO_PORT_VIEWS)/es_port_tt.lib $(ECO_PORT_VIEWS)/es_port_ff.lib
	rm -f $(ECO_TOP_RESULTS)/6_final.* $(TOP_WORK)/logs/asap7/duvetyn_es/eco/6_*
	{ $(ECO_TOP_ORFS) do-6_report && $(ECO_TOP_ORFS) do-gds; } > $(ECO_TOP_BUILD)/finish.log 2>&1 \
	  || { tail -n 40 $(ECO_TOP_BUILD)/finish.log; exit 1; }

ECO_TOP_FINAL := $(ECO_TOP_BUILD)/final

# The DEF comes from the final database, which keeps the routing
# blockages of the PLL keep-out, as for release 1.0
$(ECO_TOP_FINAL)/duvetyn_es.def $(ECO_TOP_FINAL)/duvetyn_es.gds: $(ECO_TOP_RESULTS)/6_final.odb
	@mkdir -p $(ECO_TOP_FINAL)
	LAYOUT_DB=$< LAYOUT_OUT=$(ECO_TOP_FINAL)/duvetyn_es.def $(TOP_PNR) -exit -no_init $(ROOT)/flow/common/write_def.tcl \
	  > $(ECO_TOP_FINAL)/write_def.log 2>&1
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_FINAL)/duvetyn_es.gds

# Timing of the ECO'd top at one corner: $(1) corner
define eco_top_timing
	LAYOUT_DB=$(ECO_TOP_RESULTS)/6_final.odb TIMING_SDC=$(TOP_SDC) \
	TIMING_LIBS="$(call corner_libs,$(1)) $(MEMORY_LIB) $(subst _ss.lib,_$(call corner_tag,$(1)).lib,$(ECO_PORT_LIB) $(PLL_LIB))" \
	TIMING_PARASITICS=$(ECO_TOP_RESULTS)/6_final.spef TIMING_TREE=1 TIMING_REPORT=$(ECO_TOP_BUILD)/timing_$(1).txt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit -no_init $(ROOT)/flow/common/report_timing.tcl \
	  > $(ECO_TOP_BUILD)/timing_$(1).log 2>&1 || { tail -n 20 $(ECO_TOP_BUILD)/timing_$(1).log; exit 1; }
	@echo "ECO'd top at $(1):"; head -n 3 $(ECO_TOP_BUILD)/timing_$(1).txt | sed 's/^/  /'
endef

.PHONY: eco-duvetyn_es eco
eco-duvetyn_es: $(ECO_TOP_FINAL)/duvetyn_es.def $(ECO_TOP_FINAL)/duvetyn_es.gds
	$(call eco_top_timing,SS)
	$(call eco_top_timing,FF)
	$(TOP_CHECK) --stage route --def $(ECO_TOP_FINAL)/duvetyn_es.def

eco: eco-es_port eco-views-es_port eco-duvetyn_es

# ----------------------------------------------------------------------
# The project's own checks on the ECO'd layouts
# ----------------------------------------------------------------------
# The same checks as for release 1.0, on the ECO's databases, DEFs and
# views, with the patched RTL for the four-state reset.
ECO_CHECK_VARS = CHECKS_BUILD=$(ECO_BUILD)/checks CHECK_PORT_DB=$(ECO_PORT_RESULTS) CHECK_TOP_DB=$(ECO_TOP_RESULTS) \
	FLAT_PORT_DEF=$(ECO_PORT_FINAL)/es_port.def FLAT_TOP_DEF=$(ECO_TOP_FINAL)/duvetyn_es.def \
	FLAT_PORT_LEF=$(ECO_PORT_LEF) FLAT_PORT_LIB=$(ECO_PORT_LIB) HANDOFF_RELEASE=1.1 ABSTRACT_VIEWS=$(ECO_PORT_VIEWS) \
	TARGETS_CONFIGURATION=duvetyn_es_eco \
	RESET_X_ARGS="--design designs/duvetyn_es_eco.json --models $(ECO_SRC)/model"

.PHONY: check-own-eco
check-own-eco: eco-src
	$(MAKE) --no-print-directory check-own $(ECO_CHECK_VARS)

# ----------------------------------------------------------------------
# Pictures of the ECO'd layouts, spares in magenta, the change in cyan
# ----------------------------------------------------------------------
ECO_MARKS = --mark 'spare_*' FF00FF --mark 'eco_*' 00E0FF

.PHONY: image-eco
image-eco: $(ECO_PORT_FINAL)/es_port_eco.png $(ECO_TOP_FINAL)/duvetyn_es_eco.png

# $(1) level, $(2) extra LEFs, $(3) um a pixel, $(4) marks
define eco_image
$(ECO_BUILD)/$(1)/final/$(1)_eco.png: $(ECO_BUILD)/$(1)/final/$(1).def flow/common/eco_picture.tcl scripts/mark_picture.py
	DEF=$$< PNG=$$(@D)/$(1)_plain.png EXTRA_LEFS="$(2)" RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(ROOT)/flow/common/eco_picture.tcl > $$(@D)/image.log 2>&1
	python3 scripts/mark_picture.py --png $$(@D)/$(1)_plain.png --def $$< --resolution $(3) $(4) --out $$@
endef
$(eval $(call eco_image,es_port,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,0.3,$(ECO_MARKS) \
	--mark '*irq_status[[]6]*' 00E0FF --mark '*irq_enable[[]6]*' 00E0FF --mark '*mf_slip_count*' 00E0FF))
$(eval $(call eco_image,duvetyn_es,$(ECO_PORT_LEF) $(PLL_LEF),1.0,$(ECO_MARKS) --mark '*u_revision*' 00E0FF))
