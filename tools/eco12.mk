# ======================================================================
# eco12.mk: release 1.2 synthesis, bench and metal-only ECO
# ======================================================================

ECO12_BUILD := $(BUILD)/eco12

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------
# The reference netlists that the 1.2 layouts are proved against
define eco12_synth_level
.PHONY: eco12-synth-$(1)
eco12-synth-$(1): $(ECO12_BUILD)/$(1)/synth/$(1).v

$(ECO12_BUILD)/$(1)/synth/$(1).v: $(call stamp,eco12-$(1)-synth)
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

$(call stamp,eco12-$(1)-synth): $(ECO12_SRC)/applied FORCE
	+@$$(CONTENT_STAMP) --set 'libs=$$(strip $$(SS_LIBS) $(filter /%,$(5)))' --set 'lefs=$$(strip $$(CELL_LEFS))' \
	  --set 'dont_use=$$(SYNTH_DONT_USE)' --run 'gatesyn=gatesyn --version' \
	  $$@ $(2) $(3) $$(call design_files,$(2)) $(filter-out /%,$(5)) tools/synth.tcl tools/synth.mk
endef

$(eval $(call eco12_synth_level,es_port,designs/es_port_eco12.json,constraints/es_port.sdc,,$(MEMORY_LIB),rst_n))
$(eval $(call eco12_synth_level,duvetyn_es,designs/duvetyn_es_eco12.json,constraints/duvetyn_es.sdc,es_port es_pll,$(TOP_MACRO_LIBS),rst_n apb_rst_n))

# ----------------------------------------------------------------------
# Bench of the 1.2 copy
# ----------------------------------------------------------------------
ECO12_BENCH_DIR   := $(ECO12_BUILD)/bench
ECO12_BENCH_BIN   := $(ECO12_BENCH_DIR)/obj/Vduvetyn_es_tb
ECO12_BENCH_JSON  := designs/duvetyn_es_eco12.json
eco12_json         = $(shell python3 -c "import json,sys; d=json.load(open('$(ECO12_BENCH_JSON)')); print($(1))")
ECO12_BENCH_FILES  = $(filter-out %/es_pll.sv,$(call eco12_json,' '.join(d['files']))) \
                     $(addprefix $(ECO12_SRC)/model/,es_pll_control.sv es_pll.sv fakeregfile_128x64.sv \
                     ICGx1_ASAP7_75t_R.sv TIEHIx1_ASAP7_75t_R.sv TIELOx1_ASAP7_75t_R.sv) \
                     $(call eco12_json,' '.join(d['bench']['files']))
ECO12_BENCH_RUNS   = $(call eco12_json,' '.join(a.replace(' '$(comma)'$(comma)').replace('+test='$(comma)'') for a in d['bench']['plusargs']))

.PHONY: eco12-bench eco12-bench-build
eco12-bench-build: $(ECO12_BENCH_BIN)

$(ECO12_BENCH_BIN): $(ECO12_SRC)/applied $(ECO12_BENCH_JSON)
	@mkdir -p $(ECO12_BENCH_DIR)
	verilator $(VERILATOR_OPTS) -Mdir $(ECO12_BENCH_DIR)/obj $(ECO12_BENCH_FILES) > $(ECO12_BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(ECO12_BENCH_DIR)/build.log; exit 1)

# Every run, four at a time, each with its time
eco12-bench: eco12-bench-build
	@rm -f $(ECO12_BENCH_DIR)/*.log.run
	@printf '%s\n' $(ECO12_BENCH_RUNS) | xargs -P $(BENCH_THREADS) -I {} sh -c \
	  'name=$$(echo {} | cut -d, -f1); args=$$(echo +test={} | tr , " "); start=$$(date +%s.%N); \
	   $(ECO12_BENCH_BIN) $$args +period_ns=$(REF_PERIOD_NS) > $(ECO12_BENCH_DIR)/$$name.log 2>&1; \
	   echo "$$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s" > $(ECO12_BENCH_DIR)/$$name.time; true'
	@for run in $(ECO12_BENCH_RUNS); do \
	  name=$$(echo $$run | cut -d, -f1); log=$(ECO12_BENCH_DIR)/$$name.log; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); verdict=FAIL; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $$log; then verdict=pass; fi; \
	  printf '%-12s %-5s %7s %s\n' $$name $$verdict "$$(cat $(ECO12_BENCH_DIR)/$$name.time)" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done | tee $(ECO12_BENCH_DIR)/summary.txt
	@! grep -q ' FAIL ' $(ECO12_BENCH_DIR)/summary.txt

# ----------------------------------------------------------------------
# Partition: the metal-only change on release 1.1's routed database
# ----------------------------------------------------------------------
# Synthesis leaves the nets that the change joins unnamed, so they are
# found by their function in 1.1's final netlist, read by Yosys with the
# kit's cells as black boxes.
ECO12_PORT_BUILD   := $(ECO12_BUILD)/es_port
ECO12_PORT_RESULTS := $(PORT_WORK)/results/asap7/es_port/eco12
ECO12_PORT_ORFS     = $(PORT_ORFS) FLOW_VARIANT=eco12
ECO12_FIND_LIBS     = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) $(MEMORY_LIB)

$(ECO12_PORT_BUILD)/netlist_1_1.json: $(ECO_PORT_RESULTS)/6_final.v
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(ECO12_FIND_LIBS),read_liberty -lib $(lib);) read_verilog $<; hierarchy -top es_port; write_json $@" \
	  > $(@D)/netlist_1_1.log 2>&1 || { tail -n 20 $(@D)/netlist_1_1.log; exit 1; }

$(ECO12_PORT_BUILD)/nets.tcl: $(ECO12_PORT_BUILD)/netlist_1_1.json scripts/eco_find_nets.py
	set -o pipefail; python3 scripts/eco_find_nets.py --netlist $< $(addprefix --liberty ,$(ECO12_FIND_LIBS)) --out $@ \
	  | tee $(@D)/nets.log

$(call stamp,eco12-es_port-place): FORCE
	+@$(CONTENT_STAMP) --set 'threads=$(ECO_THREADS)' $@ flow/es_port/eco12.tcl flow/common/eco.tcl flow/common/eco_spares.tcl
$(call stamp,eco12-es_port-route): FORCE
	+@$(CONTENT_STAMP) --set 'threads=$(ECO_THREADS)' $@ flow/common/eco_route.tcl

$(ECO12_PORT_BUILD)/eco_placed.odb: $(ECO_PORT_RESULTS)/6_final.odb $(ECO12_PORT_BUILD)/nets.tcl $(call stamp,eco12-es_port-place)
	@mkdir -p $(@D)
	ECO_START=$< ECO_NETS=$(ECO12_PORT_BUILD)/nets.tcl ECO_PLACED=$@ ECO_REPORT_DIR=$(@D) ECO_THREADS=$(ECO_THREADS) \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/es_port/eco12.tcl > $(ECO12_PORT_BUILD)/eco_place.log 2>&1 \
	  || { tail -n 30 $(ECO12_PORT_BUILD)/eco_place.log; exit 1; }
	@grep -h "FLW-0332" $(ECO12_PORT_BUILD)/eco_place.log

$(ECO12_PORT_RESULTS)/6_1_fill.odb: $(ECO12_PORT_BUILD)/eco_placed.odb $(call stamp,eco12-es_port-route)
	@mkdir -p $(@D)
	rm -f $(ECO12_PORT_RESULTS)/6_*
	cp $(ECO_PORT_RESULTS)/6_1_fill.sdc $(ECO12_PORT_RESULTS)/6_1_fill.sdc
	ECO_THREADS=$(ECO_THREADS) ECO_PLACED=$< ECO_ROUTED=$@ ECO_LAYERS=M2-M6 ECO_DRC_REPORT=$(ECO12_PORT_BUILD)/eco_route_drc.rpt \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/common/eco_route.tcl > $(ECO12_PORT_BUILD)/eco_route.log 2>&1 \
	  || { tail -n 30 $(ECO12_PORT_BUILD)/eco_route.log; exit 1; }
	@grep -h "Number of violations" $(ECO12_PORT_BUILD)/eco_route.log | tail -n 1

$(ECO12_PORT_RESULTS)/6_final.odb: $(ECO12_PORT_RESULTS)/6_1_fill.odb
	rm -f $(ECO12_PORT_RESULTS)/6_final.* $(PORT_WORK)/logs/asap7/es_port/eco12/6_*
	{ $(ECO12_PORT_ORFS) do-6_report && $(ECO12_PORT_ORFS) do-gds; } > $(ECO12_PORT_BUILD)/finish.log 2>&1 \
	  || { tail -n 40 $(ECO12_PORT_BUILD)/finish.log; exit 1; }

ECO12_PORT_FINAL := $(ECO12_PORT_BUILD)/final

$(ECO12_PORT_FINAL)/es_port.def $(ECO12_PORT_FINAL)/es_port.gds: $(ECO12_PORT_FINAL)/es_port.%: $(ECO12_PORT_RESULTS)/6_final.odb
	@mkdir -p $(ECO12_PORT_FINAL)
	cp $(ECO12_PORT_RESULTS)/6_final.$* $@

define eco12_port_timing
	LAYOUT_DB=$(ECO12_PORT_RESULTS)/6_final.odb TIMING_SDC=$(PORT_SDC) TIMING_LIBS="$(call corner_libs,$(1)) $(MEMORY_LIB)" \
	TIMING_PARASITICS=$(ECO12_PORT_RESULTS)/6_final.spef TIMING_TREE=1 TIMING_REPORT=$(ECO12_PORT_BUILD)/timing_$(1).txt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit -no_init $(ROOT)/flow/common/report_timing.tcl \
	  > $(ECO12_PORT_BUILD)/timing_$(1).log 2>&1 || { tail -n 20 $(ECO12_PORT_BUILD)/timing_$(1).log; exit 1; }
	@echo "Partition of release 1.2 at $(1):"; head -n 3 $(ECO12_PORT_BUILD)/timing_$(1).txt | sed 's/^/  /'
endef

.PHONY: eco12-es_port
eco12-es_port: $(ECO12_PORT_FINAL)/es_port.def $(ECO12_PORT_FINAL)/es_port.gds
	$(call eco12_port_timing,SS)
	$(call eco12_port_timing,FF)
	$(PORT_CHECK) --stage route --def $(ECO12_PORT_FINAL)/es_port.def

# ----------------------------------------------------------------------
# Views of the 1.2 partition for the top
# ----------------------------------------------------------------------
# Each corner in a session of its own, from the SDC less its
# set_driving_cell lines, as for the earlier releases
ECO12_PORT_VIEWS := $(ECO12_PORT_BUILD)/views

.PHONY: eco12-views-es_port
eco12-views-es_port: $(ECO12_PORT_VIEWS)/es_port_ss.lib $(ECO12_PORT_VIEWS)/es_port_tt.lib \
                     $(ECO12_PORT_VIEWS)/es_port_ff.lib $(ECO12_PORT_VIEWS)/es_port.lef

define eco12_port_view
$(ECO12_PORT_VIEWS)/es_port_$(1).lib: $(ECO12_PORT_RESULTS)/6_final.odb $(PORT_VIEWS)/es_port_views.sdc
	@mkdir -p $$(@D)
	VIEW_DB=$$< VIEW_LIBS="$$(call corner_libs,$(2)) $$(MEMORY_LIB)" VIEW_SDC=$(PORT_VIEWS)/es_port_views.sdc \
	VIEW_SPEF=$(ECO12_PORT_RESULTS)/6_final.spef VIEW_TREE=1 VIEW_NAME=es_port_$(1) VIEW_OUT=$$@ \
	PLATFORM_DIR=$$(PLATFORM_DIR) $(LAYPNR) -exit -no_init $(ROOT)/flow/common/write_timing_view.tcl \
	  > $(ECO12_PORT_VIEWS)/es_port_$(1).log 2>&1 || { tail -n 20 $(ECO12_PORT_VIEWS)/es_port_$(1).log; exit 1; }
endef
$(eval $(call eco12_port_view,ss,SS))
$(eval $(call eco12_port_view,tt,TT))
$(eval $(call eco12_port_view,ff,FF))

$(ECO12_PORT_VIEWS)/es_port.lef: $(ECO12_PORT_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_OUT=$@ $(LAYPNR) -exit -no_init $(ROOT)/flow/common/write_abstract.tcl > $(@D)/abstract.log 2>&1

# ----------------------------------------------------------------------
# Top: REVISION on spare ties, on release 1.1's routed database
# ----------------------------------------------------------------------
ECO12_TOP_BUILD   := $(ECO12_BUILD)/duvetyn_es
ECO12_TOP_RESULTS := $(TOP_WORK)/results/asap7/duvetyn_es/eco12
ECO12_PORT_LEF    := $(ECO12_PORT_VIEWS)/es_port.lef
ECO12_PORT_LIB    := $(ECO12_PORT_VIEWS)/es_port_ss.lib
ECO12_PORT_GDS    := $(ECO12_PORT_FINAL)/es_port.gds
ECO12_TOP_ORFS     = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco12 \
	OPENROAD_EXE=$(TOP_PNR) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
	PORT_LEF=$(ECO12_PORT_LEF) PORT_LIB=$(ECO12_PORT_LIB) PORT_GDS=$(ECO12_PORT_GDS) PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(call stamp,eco12-duvetyn_es-place): FORCE
	+@$(CONTENT_STAMP) --set 'threads=$(ECO_THREADS)' $@ flow/duvetyn_es/eco12.tcl flow/common/eco.tcl flow/common/eco_spares.tcl
$(call stamp,eco12-duvetyn_es-route): FORCE
	+@$(CONTENT_STAMP) --set 'threads=$(ECO_THREADS)' $@ flow/common/eco_route.tcl

$(ECO12_TOP_BUILD)/eco_placed.odb: $(ECO_TOP_RESULTS)/6_final.odb $(call stamp,eco12-duvetyn_es-place)
	@mkdir -p $(@D)
	ECO_START=$< ECO_PLACED=$@ ECO_REPORT_DIR=$(@D) ECO_THREADS=$(ECO_THREADS) \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/duvetyn_es/eco12.tcl > $(ECO12_TOP_BUILD)/eco_place.log 2>&1 \
	  || { tail -n 30 $(ECO12_TOP_BUILD)/eco_place.log; exit 1; }
	@grep -h "FLW-0332\|FLW-0333" $(ECO12_TOP_BUILD)/eco_place.log

$(ECO12_TOP_RESULTS)/6_1_fill.odb: $(ECO12_TOP_BUILD)/eco_placed.odb $(call stamp,eco12-duvetyn_es-route)
	@mkdir -p $(@D)
	rm -f $(ECO12_TOP_RESULTS)/6_*
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO12_TOP_RESULTS)/6_1_fill.sdc
	ECO_THREADS=$(ECO_THREADS) ECO_PLACED=$< ECO_ROUTED=$@ ECO_LAYERS=M2-M7 ECO_DRC_REPORT=$(ECO12_TOP_BUILD)/eco_route_drc.rpt \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/common/eco_route.tcl > $(ECO12_TOP_BUILD)/eco_route.log 2>&1 \
	  || { tail -n 30 $(ECO12_TOP_BUILD)/eco_route.log; exit 1; }
	@grep -h "Number of violations" $(ECO12_TOP_BUILD)/eco_route.log | tail -n 1

# The flow's final report reads the partition's views of every corner
$(ECO12_TOP_RESULTS)/6_final.odb: $(ECO12_TOP_RESULTS)/6_1_fill.odb $(ECO12_PORT_GDS) $(ECO12_PORT_LEF) \
                                  $(ECO12_PORT_VIEWS)/es_port_ss.lib $(ECO12_PORT_VIEWS)/es_port_tt.lib $(ECO12_PORT_VIEWS)/es_port_ff.lib
	rm -f $(ECO12_TOP_RESULTS)/6_final.* $(TOP_WORK)/logs/asap7/duvetyn_es/eco12/6_*
	{ $(ECO12_TOP_ORFS) do-6_report && $(ECO12_TOP_ORFS) do-gds; } > $(ECO12_TOP_BUILD)/finish.log 2>&1 \
	  || { tail -n 40 $(ECO12_TOP_BUILD)/finish.log; exit 1; }

ECO12_TOP_FINAL := $(ECO12_TOP_BUILD)/final

$(ECO12_TOP_FINAL)/duvetyn_es.def $(ECO12_TOP_FINAL)/duvetyn_es.gds: $(ECO12_TOP_RESULTS)/6_final.odb
	@mkdir -p $(ECO12_TOP_FINAL)
	LAYOUT_DB=$< LAYOUT_OUT=$(ECO12_TOP_FINAL)/duvetyn_es.def $(TOP_PNR) -exit -no_init $(ROOT)/flow/common/write_def.tcl \
	  > $(ECO12_TOP_FINAL)/write_def.log 2>&1
	cp $(ECO12_TOP_RESULTS)/6_final.gds $(ECO12_TOP_FINAL)/duvetyn_es.gds

define eco12_top_timing
	LAYOUT_DB=$(ECO12_TOP_RESULTS)/6_final.odb TIMING_SDC=$(TOP_SDC) \
	TIMING_LIBS="$(call corner_libs,$(1)) $(MEMORY_LIB) $(subst _ss.lib,_$(call corner_tag,$(1)).lib,$(ECO12_PORT_LIB) $(PLL_LIB))" \
	TIMING_PARASITICS=$(ECO12_TOP_RESULTS)/6_final.spef TIMING_TREE=1 TIMING_REPORT=$(ECO12_TOP_BUILD)/timing_$(1).txt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit -no_init $(ROOT)/flow/common/report_timing.tcl \
	  > $(ECO12_TOP_BUILD)/timing_$(1).log 2>&1 || { tail -n 20 $(ECO12_TOP_BUILD)/timing_$(1).log; exit 1; }
	@echo "Top of release 1.2 at $(1):"; head -n 3 $(ECO12_TOP_BUILD)/timing_$(1).txt | sed 's/^/  /'
endef

.PHONY: eco12-duvetyn_es eco12
eco12-duvetyn_es: $(ECO12_TOP_FINAL)/duvetyn_es.def $(ECO12_TOP_FINAL)/duvetyn_es.gds
	$(call eco12_top_timing,SS)
	$(call eco12_top_timing,FF)
	$(TOP_CHECK) --stage route --def $(ECO12_TOP_FINAL)/duvetyn_es.def

eco12: eco12-es_port eco12-views-es_port eco12-duvetyn_es

$(ECO12_TOP_BUILD)/power_sources.toml: $(ECO12_PORT_LEF) flow/duvetyn_es/bumps.tcl flow/duvetyn_es/outline.tcl
	@mkdir -p $(@D)
	tclsh flow/duvetyn_es/bumps.tcl $< > $@

# ----------------------------------------------------------------------
# The project's own checks on the 1.2 layouts
# ----------------------------------------------------------------------
# Every step reads release 1.2's databases, DEFs and views: scan, flat
# timing, the targets and floorplan checks, the abstract, and the
# four-state reset of the patched RTL.
ECO12_CHECK_VARS = CHECKS_BUILD=$(ECO12_BUILD)/checks CHECK_PORT_DB=$(ECO12_PORT_RESULTS) CHECK_TOP_DB=$(ECO12_TOP_RESULTS) \
	FLAT_PORT_DEF=$(ECO12_PORT_FINAL)/es_port.def FLAT_TOP_DEF=$(ECO12_TOP_FINAL)/duvetyn_es.def \
	FLAT_PORT_LEF=$(ECO12_PORT_LEF) FLAT_PORT_LIB=$(ECO12_PORT_LIB) HANDOFF_RELEASE=1.2 ABSTRACT_VIEWS=$(ECO12_PORT_VIEWS) \
	TARGETS_CONFIGURATION=duvetyn_es_eco12 \
	RESET_X_ARGS="--design designs/duvetyn_es_eco12.json --models $(ECO12_SRC)/model"

.PHONY: check-own-eco12
check-own-eco12: eco12-src
	$(MAKE) --no-print-directory check-own $(ECO12_CHECK_VARS)

# ----------------------------------------------------------------------
# Pictures of the 1.2 layouts, the spares used in cyan, the others magenta
# ----------------------------------------------------------------------
.PHONY: image-eco12
image-eco12: $(ECO12_PORT_FINAL)/es_port_eco12.png $(ECO12_TOP_FINAL)/duvetyn_es_eco12.png

# $(1) level, $(2) extra LEFs, $(3) um a pixel, $(4) further marks
define eco12_image
$(ECO12_BUILD)/$(1)/final/$(1)_eco12.png: $(ECO12_BUILD)/$(1)/final/$(1).def flow/common/eco_picture.tcl scripts/mark_picture.py
	DEF=$$< PNG=$$(@D)/$(1)_plain.png EXTRA_LEFS="$(2)" RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(ROOT)/flow/common/eco_picture.tcl > $$(@D)/image.log 2>&1
	python3 scripts/mark_picture.py --png $$(@D)/$(1)_plain.png --def $$< --resolution $(3) \
	  $(4) --mark 'spare_*' FF00FF --out $$(@D)/$(1)_spares.png
	python3 scripts/mark_picture.py --png $$(@D)/$(1)_spares.png --def $$< --resolution $(3) --size 9 \
	  $$$$(awk '{print "--mark", $$$$1, "00E0FF"}' $(ECO12_BUILD)/$(1)/spares_used.txt) --out $$@
endef
$(eval $(call eco12_image,es_port,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,0.3,))
$(eval $(call eco12_image,duvetyn_es,$(ECO12_PORT_LEF) $(PLL_LEF),1.0,--mark '*u_revision*' FFFF00))

# The net search on a copy of the netlist with the carry's driver taken
# away must fail, naming the carry
.PHONY: check-find-nets-selftest
check-find-nets-selftest: $(ECO12_PORT_BUILD)/nets.tcl
	@carry=$$(sed -n 's/^set eco_net(carry) {\(.*\)}$$/\1/p' $<); \
	output=$$(python3 scripts/eco_find_nets.py --netlist $(ECO12_PORT_BUILD)/netlist_1_1.json \
	  $(addprefix --liberty ,$(ECO12_FIND_LIBS)) --out $(ECO12_PORT_BUILD)/nets_cut.tcl --cut $$carry 2>&1); status=$$?; \
	echo "$$output" | tail -n 2; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q "no net carries carry"; then echo "pass: cut $$carry fails as expected"; \
	else echo "FAIL: the search did not fail on the cut carry (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------
# Release 1.2's resize run on the RTL of releases 1.1 and 1.0
# ----------------------------------------------------------------------
# It must still fail on both, on the two-to-one shrink: a phase-9 hang or
# a dropped word. Release 1.0's package lacks the offsets of
# MF_SLIP_COUNT and REVISION, which the bench names, so 1.0 is built with
# 1.1's package.
ECO12_OLDER := $(ECO12_BUILD)/older
ECO12_OLDER_RTL = $(filter-out %/es_pll.sv,$(call eco12_json,' '.join(d['files'])))
ECO12_OLDER_MODELS := es_pll_control es_pll fakeregfile_128x64 ICGx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R

.PHONY: eco12-resize-older
eco12-resize-older: eco-src eco12-src
	@rm -rf $(ECO12_OLDER) && mkdir -p $(ECO12_OLDER)/rtl1.0
	@cp rtl/*.sv $(ECO12_OLDER)/rtl1.0/ && cp $(ECO_SRC)/rtl/es_pkg.sv $(ECO12_OLDER)/rtl1.0/
	@failed=""; for release in 1.1 1.0; do \
	  if [ $$release = 1.1 ]; then source=$(ECO_SRC)/rtl; models=$(ECO_SRC)/model; \
	  else source=$(ECO12_OLDER)/rtl1.0; models=model; fi; \
	  files=""; for file in $(notdir $(ECO12_OLDER_RTL)); do [ -f $$source/$$file ] && files="$$files $$source/$$file"; done; \
	  for model in $(ECO12_OLDER_MODELS); do [ -f $$models/$$model.sv ] && files="$$files $$models/$$model.sv"; done; \
	  verilator $(VERILATOR_OPTS) -Mdir $(ECO12_OLDER)/obj$$release $$files $(call eco12_json,' '.join(d['bench']['files'])) \
	    > $(ECO12_OLDER)/build$$release.log 2>&1 || { tail -n 20 $(ECO12_OLDER)/build$$release.log; exit 1; }; \
	  $(ECO12_OLDER)/obj$$release/Vduvetyn_es_tb +test=resize +period_ns=$(REF_PERIOD_NS) > $(ECO12_OLDER)/resize$$release.log 2>&1; \
	  last=$$(grep -v '^- ' $(ECO12_OLDER)/resize$$release.log | tail -n 1); \
	  shrink=$$(grep -c 'phase 9 after\|OVERFLOW_COUNT' $(ECO12_OLDER)/resize$$release.log); \
	  echo "release $$release: $$last, $$shrink lines of a phase-9 hang or a dropped word"; \
	  if [ "$$last" != "BENCH FAIL" ] || [ $$shrink -eq 0 ]; then failed="$$failed $$release"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: the resize run does not fail on the shrink on:$$failed"; exit 1; fi
