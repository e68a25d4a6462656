# ======================================================================
# port_flow.mk: es_port layout flow to GDS and views on laypnr
# ======================================================================

PORT_BUILD    := $(BUILD)/es_port
PORT_WORK     := $(PORT_BUILD)/orfs
PORT_RESULTS  := $(PORT_WORK)/results/asap7/es_port/base
PORT_CONFIG   := $(ROOT)/flow/es_port/config$(GRADE_TAG).mk
PORT_NETLIST  := $(PORT_BUILD)/synth/es_port.v
PORT_SDC      := $(ROOT)/constraints/es_port$(GRADE_TAG).sdc
LAYPNR        := /usr/local/bin/laypnr

# The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line. DFFHQx4 has no scan twin.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The netlist and SDC are the synthesis results that the flow starts
# from, so make must never rebuild them with its own synthesis. Stages
# call the flow's do- steps, which skip its own date checks: a checkout
# gives the hooks new dates, and a later stage's call would otherwise
# redo each earlier step that names one. The steps run one at a time,
# also under make -j.
PORT_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PORT_CONFIG) WORK_HOME=$(PORT_WORK) \
	OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(PORT_DONT_USE)" \
	-o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_2_yosys.sdc

PORT_LIBS = $(SS_LIBS) $(MEMORY_LIB)

.PHONY: floorplan-es_port gpl-es_port place-es_port cts-es_port grt-es_port route-es_port final-es_port

# ----------------------------------------------------------------------
# Start: a new netlist or SDC restarts the flow at its first stage
# ----------------------------------------------------------------------
# The netlist counts by content, so a synthesis that gives the same
# netlist again leaves the layout as it is.
$(PORT_RESULTS)/1_2_yosys.v: $(call stamp,es_port-start)
	@mkdir -p $(@D)
	rm -f $(PORT_RESULTS)/[1-6]_*
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc

$(call stamp,es_port-start): $(PORT_NETLIST) FORCE
	+@$(CONTENT_STAMP) --product $(PORT_NETLIST) $@ $(PORT_SDC)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
# The flow does not see its hooks change, so each stage starts from
# nothing when the content of one of its own scripts or settings does,
# and every later stage follows. The flow's location, the barred cells,
# the thread count and laypnr's version count at the floorplan.
PORT_FLOORPLAN := $(sort $(PORT_CONFIG) $(ROOT)/flow/es_port/config.mk) flow/common/scan.tcl $(addprefix flow/es_port/, \
	macro_place.tcl scan_swap.tcl pdn.tcl pins.tcl)
PORT_STITCH    := flow/es_port/scan_stitch.tcl
PORT_REPAIR    := flow/es_port/place_repair.tcl $(if $(GRADE_TAG),flow/es_port/place_spares.tcl flow/common/eco.tcl)
PORT_CTS       := flow/es_port/cts_prepare.tcl flow/es_port/cts_repair.tcl

# The thread count is config.mk's unless make's command line sets
# NUM_CORES. It counts because the router is not known to give the same
# layout at every count.
PORT_THREADS    = $(if $(filter command line,$(origin NUM_CORES)),$(NUM_CORES),config.mk)

$(call stamp,es_port-floorplan): FORCE
	+@$(CONTENT_STAMP) --set 'flow=$(FLOW_HOME)' --set 'dont_use=$(PORT_DONT_USE)' --set 'threads=$(PORT_THREADS)' \
	  --run 'laypnr=$(LAYPNR) -version' $@ $(PORT_FLOORPLAN)
$(eval $(call source_stamp,es_port-gpl,$(PORT_STITCH)))
$(eval $(call source_stamp,es_port-place,$(PORT_REPAIR)))
$(eval $(call source_stamp,es_port-cts,$(PORT_CTS)))

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_RESULTS)/1_2_yosys.v $(call stamp,es_port-floorplan)
	rm -f $(PORT_RESULTS)/1_synth.* $(PORT_RESULTS)/[2-6]_*
	$(PORT_ORFS) do-1_synth do-floorplan > $(PORT_BUILD)/floorplan.log 2>&1 || { tail -n 40 $(PORT_BUILD)/floorplan.log; exit 1; }

$(PORT_RESULTS)/3_3_place_gp.odb: $(PORT_RESULTS)/2_floorplan.odb $(call stamp,es_port-gpl)
	rm -f $(PORT_RESULTS)/[3-6]_*
	$(PORT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(PORT_BUILD)/gpl.log 2>&1 \
	  || { tail -n 40 $(PORT_BUILD)/gpl.log; exit 1; }

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/3_3_place_gp.odb $(call stamp,es_port-place)
	rm -f $(PORT_RESULTS)/3_[45]_* $(PORT_RESULTS)/3_place.* $(PORT_RESULTS)/[4-6]_*
	$(PORT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(PORT_BUILD)/place.log 2>&1 \
	  || { tail -n 40 $(PORT_BUILD)/place.log; exit 1; }

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/3_place.odb $(call stamp,es_port-cts)
	rm -f $(PORT_RESULTS)/[4-6]_*
	$(PORT_ORFS) do-cts > $(PORT_BUILD)/cts.log 2>&1 || { tail -n 40 $(PORT_BUILD)/cts.log; exit 1; }

$(PORT_RESULTS)/5_1_grt.odb: $(PORT_RESULTS)/4_cts.odb
	rm -f $(PORT_RESULTS)/[56]_*
	$(PORT_ORFS) do-5_1_grt > $(PORT_BUILD)/grt.log 2>&1 || { tail -n 40 $(PORT_BUILD)/grt.log; exit 1; }

$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/5_1_grt.odb
	rm -f $(PORT_RESULTS)/5_[23]_* $(PORT_RESULTS)/5_route.* $(PORT_RESULTS)/6_*
	$(PORT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(PORT_BUILD)/route.log 2>&1 \
	  || { tail -n 40 $(PORT_BUILD)/route.log; exit 1; }

# Final database, DEF, SPEF and the merged GDS. The steps are asked for
# one by one, since the flow's own finish target ran its report twice at
# once.
PORT_LOGS := $(PORT_WORK)/logs/asap7/es_port/base

$(PORT_RESULTS)/6_final.odb: $(PORT_RESULTS)/5_route.odb
	rm -f $(PORT_RESULTS)/6_* $(PORT_LOGS)/6_*
	{ $(PORT_ORFS) do-6_1_fill do-6_1_fill.sdc && \
	  $(PORT_ORFS) do-6_report && \
	  $(PORT_ORFS) do-gds; } > $(PORT_BUILD)/finish.log 2>&1 || { tail -n 40 $(PORT_BUILD)/finish.log; exit 1; }

# DEF copies for the checker, sign-off's early run and pictures
$(eval $(call source_stamp,es_port-def,flow/common/write_def.tcl))

$(PORT_BUILD)/%/es_port.def: $(PORT_RESULTS)/%.odb $(call stamp,es_port-def)
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_OUT=$@ $(LAYPNR) -exit -no_init $(ROOT)/flow/common/write_def.tcl > $(@D)/write_def.log 2>&1

floorplan-es_port: $(PORT_BUILD)/2_floorplan/es_port.def
	$(PORT_CHECK) --stage floorplan --def $<

gpl-es_port: $(PORT_BUILD)/3_3_place_gp/es_port.def
	CHECK_DB=$(PORT_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(PORT_SDC) CHECK_LIBS="$(PORT_LIBS)" \
	CHECK_REPORT=$(PORT_BUILD)/3_3_place_gp/checks.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/common/gpl_checks.tcl > $(PORT_BUILD)/3_3_place_gp/checks.log 2>&1 \
	  || { grep FAULT $(PORT_BUILD)/3_3_place_gp/checks.log | head -n 40; exit 1; }
	$(PORT_CHECK) --stage gpl --def $<

place-es_port: $(PORT_BUILD)/3_place/es_port.def
	$(call port_timing,3_place,SS,placement,0)
	$(PORT_CHECK) --stage place --def $<

# ----------------------------------------------------------------------
# Clock tree, routing and the final layout
# ----------------------------------------------------------------------
# Each stage reports setup and hold at SS and hold at FF, each corner in
# a session of its own.
cts-es_port: $(PORT_BUILD)/4_cts/es_port.def
	$(call port_timing,4_cts,SS,placement,1)
	$(call port_timing,4_cts,FF,placement,1)
	@grep -h "FLW-013[13]" $(PORT_BUILD)/cts.log | sed 's/^/  /'

# Global routing is judged before detailed routing: overflow, then timing
grt-es_port: $(PORT_BUILD)/5_1_grt/es_port.def
	@grep -h "GRT-9038\|GRT-9010\|GRT-9011" $(PORT_BUILD)/grt.log | tail -n 3
	$(call port_timing,5_1_grt,SS,global_routing,1)
	$(call port_timing,5_1_grt,FF,global_routing,1)

route-es_port: $(PORT_RESULTS)/5_route.odb
	@grep -h "Total wire length =\|Number of violations" $(PORT_BUILD)/route.log | tail -n 2

# Files that sign-off reads: the final DEF and the merged GDS
PORT_FINAL := $(PORT_BUILD)/final

final-es_port: $(PORT_FINAL)/es_port.def $(PORT_FINAL)/es_port.gds
	$(call port_timing,6_final,SS,$(PORT_RESULTS)/6_final.spef,1)
	$(call port_timing,6_final,FF,$(PORT_RESULTS)/6_final.spef,1)
	$(PORT_CHECK) --stage route --def $(PORT_FINAL)/es_port.def

# One rule for each file: make -n does not count the second file of a
# grouped rule as made, and would leave out the top's final stage, which
# reads the GDS.
$(PORT_FINAL)/es_port.def $(PORT_FINAL)/es_port.gds: $(PORT_FINAL)/es_port.%: $(PORT_RESULTS)/6_final.odb
	@mkdir -p $(PORT_FINAL)
	cp $(PORT_RESULTS)/6_final.$* $@

# One corner's timing of a stage: $(1) stage, $(2) corner, $(3) placement,
# global_routing or a SPEF file, $(4) 1 once the tree is built
define port_timing
	@mkdir -p $(PORT_BUILD)/$(1)
	LAYOUT_DB=$(PORT_RESULTS)/$(1).odb TIMING_SDC=$(PORT_SDC) TIMING_LIBS="$(call corner_libs,$(2)) $(MEMORY_LIB)" \
	TIMING_PARASITICS=$(3) TIMING_TREE=$(4) TIMING_REPORT=$(PORT_BUILD)/$(1)/timing_$(2).txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/common/report_timing.tcl > $(PORT_BUILD)/$(1)/timing_$(2).log 2>&1 \
	  || { tail -n 20 $(PORT_BUILD)/$(1)/timing_$(2).log; exit 1; }
	@echo "$(1) at $(2):"; head -n 3 $(PORT_BUILD)/$(1)/timing_$(2).txt | sed 's/^/  /'
endef

PORT_CHECK = python3 scripts/check_floorplan.py --targets flow/es_port/floorplan_targets.toml --config $(PORT_CONFIG)

# ----------------------------------------------------------------------
# Views for the top: abstract and Liberty at SS, TT and FF
# ----------------------------------------------------------------------
# Views come from the final layout unless PORT_VIEW_STAGE names an
# earlier saved stage (3_place gives them before the tree, with an ideal
# clock and estimated wires). Each corner is written in a session of its
# own, from the SDC less its set_driving_cell lines, which would add the
# clock driver to every arc. synth.mk is read after this file, so the
# rules name its libraries at run time.
PORT_VIEW_STAGE ?= 6_final
PORT_VIEWS      := $(PORT_BUILD)/views
PORT_VIEW_SPEF   = $(if $(filter 6_final,$(PORT_VIEW_STAGE)),$(PORT_RESULTS)/6_final.spef)
PORT_VIEW_TREE   = $(if $(filter 3_%,$(PORT_VIEW_STAGE)),0,1)

.PHONY: views-es_port abstract-es_port
views-es_port: $(PORT_VIEWS)/es_port_ss.lib $(PORT_VIEWS)/es_port_tt.lib $(PORT_VIEWS)/es_port_ff.lib \
               $(PORT_VIEWS)/es_port.lef
abstract-es_port: $(PORT_VIEWS)/es_port.lef

# The saved stage counts with the scripts
$(call stamp,es_port-timing_views): FORCE
	+@$(CONTENT_STAMP) --set 'stage=$(PORT_VIEW_STAGE)' $@ $(PORT_SDC) flow/common/write_timing_view.tcl

$(call stamp,es_port-abstract): FORCE
	+@$(CONTENT_STAMP) --set 'stage=$(PORT_VIEW_STAGE)' $@ flow/common/write_abstract.tcl

$(PORT_VIEWS)/es_port_views.sdc: $(call stamp,es_port-timing_views)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(PORT_SDC) > $@

define port_view
$(PORT_VIEWS)/es_port_$(1).lib: $(PORT_RESULTS)/$(PORT_VIEW_STAGE).odb $(PORT_VIEWS)/es_port_views.sdc \
                                $(call stamp,es_port-timing_views)
	VIEW_DB=$$< VIEW_LIBS="$$(call corner_libs,$(2)) $$(MEMORY_LIB)" VIEW_SDC=$(PORT_VIEWS)/es_port_views.sdc \
	VIEW_SPEF=$$(PORT_VIEW_SPEF) VIEW_TREE=$$(PORT_VIEW_TREE) VIEW_NAME=es_port_$(1) VIEW_OUT=$$@ \
	PLATFORM_DIR=$$(PLATFORM_DIR) $(LAYPNR) -exit -no_init $(ROOT)/flow/common/write_timing_view.tcl \
	  > $(PORT_VIEWS)/es_port_$(1).log 2>&1 || { tail -n 20 $(PORT_VIEWS)/es_port_$(1).log; exit 1; }
	@tail -n 1 $(PORT_VIEWS)/es_port_$(1).log
endef
$(eval $(call port_view,ss,SS))
$(eval $(call port_view,tt,TT))
$(eval $(call port_view,ff,FF))

$(PORT_VIEWS)/es_port.lef: $(PORT_RESULTS)/$(PORT_VIEW_STAGE).odb $(call stamp,es_port-abstract)
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_OUT=$@ $(LAYPNR) -exit -no_init $(ROOT)/flow/common/write_abstract.tcl > $(@D)/abstract.log 2>&1

# ----------------------------------------------------------------------
# Floorplan checker on its own good and bad layouts
# ----------------------------------------------------------------------
# Each bad layout must fail with its own fault, and the good one pass.
FLOORPLAN_CASES := tests/cases/floorplan

.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	@passed=0; failed=0; \
	while read layout targets settings stage expected; do \
	  case "$$layout" in \#*|"") continue;; esac; \
	  output=$$(python3 scripts/check_floorplan.py --stage $$stage --def $(FLOORPLAN_CASES)/$$layout \
	    --targets $(FLOORPLAN_CASES)/$$targets --config $(FLOORPLAN_CASES)/$$settings 2>&1); status=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    [ $$status -eq 0 ]; good=$$?; \
	  else \
	    [ $$status -eq 1 ] && grep -qF -- "FAIL: $$expected" <<< "$$output"; good=$$?; \
	  fi; \
	  if [ $$good -eq 0 ]; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-18s %-25s %-16s %-6s exit %d\n' $$result $$layout $$targets $$settings $$stage $$status; \
	  grep '^FAIL' <<< "$$output" | sed 's/^/       /'; \
	done < $(FLOORPLAN_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Picture of the routed partition, or of any stage saved as DEF
# ----------------------------------------------------------------------
PORT_IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

# A third of a micron a pixel keeps the routed picture small enough for
# the records
PORT_IMAGE_RESOLUTION ?= 0.3

.PHONY: image-es_port
image-es_port: $(PORT_FINAL)/es_port.png

$(PORT_BUILD)/%/es_port.png: $(PORT_BUILD)/%/es_port.def
	IMAGE_LEFS="$(PORT_IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=$(PORT_IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(ROOT)/flow/common/layout_image.tcl > $(@D)/image.log 2>&1

# ----------------------------------------------------------------------
# Placement checks on spoiled constraints and databases
# ----------------------------------------------------------------------
# Each case must fail with its fault, and the flow's own SDC pass.
GPL_CASES := tests/cases/gpl

.PHONY: check-gpl-selftest
check-gpl-selftest: $(PORT_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(PORT_BUILD)/gpl_cases
	@passed=0; failed=0; index=0; \
	while read sdc edit expected; do \
	  case "$$sdc" in \#*|"") continue;; esac; \
	  index=$$((index + 1)); \
	  [ "$$edit" = - ] && edit_path= || edit_path=$(GPL_CASES)/$$edit; \
	  CHECK_DB=$< CHECK_SDC=$$sdc CHECK_EDIT=$$edit_path CHECK_LIBS="$(PORT_LIBS)" \
	  CHECK_REPORT=$(PORT_BUILD)/gpl_cases/$$index.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(LAYPNR) -exit -no_init $(ROOT)/flow/common/gpl_checks.tcl > $(PORT_BUILD)/gpl_cases/$$index.log 2>&1; \
	  status=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    [ $$status -eq 0 ]; good=$$?; \
	  else \
	    [ $$status -eq 1 ] && grep -q -- "^FAULT: .*$$expected" $(PORT_BUILD)/gpl_cases/$$index.log; good=$$?; \
	  fi; \
	  if [ $$good -eq 0 ]; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-34s %-12s exit %d\n' $$result $$sdc $$edit $$status; \
	  grep '^FAULT' $(PORT_BUILD)/gpl_cases/$$index.log | head -n 3 | sed 's/^/       /'; \
	done < $(GPL_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Worst setup path of each group of paths at one saved stage
# ----------------------------------------------------------------------
# make groups-es_port GROUPS_STAGE=5_1_grt: the groups are listed in
# flow/es_port/path_groups.txt, timed at SS as the stage's own report.
GROUPS_STAGE ?= 3_place
groups_parasitics = $(if $(filter 3_% 4_%,$(1)),placement,$(if $(filter 5_1_grt,$(1)),global_routing,$(2)/$(1).spef))
groups_tree       = $(if $(filter 3_%,$(1)),0,1)

.PHONY: groups-es_port
groups-es_port:
	@mkdir -p $(PORT_BUILD)/$(GROUPS_STAGE)
	LAYOUT_DB=$(PORT_RESULTS)/$(GROUPS_STAGE).odb TIMING_SDC=$(PORT_SDC) TIMING_LIBS="$(call corner_libs,SS) $(MEMORY_LIB)" \
	TIMING_PARASITICS=$(call groups_parasitics,$(GROUPS_STAGE),$(PORT_RESULTS)) TIMING_TREE=$(call groups_tree,$(GROUPS_STAGE)) \
	GROUPS_FILE=$(ROOT)/flow/es_port/path_groups.txt GROUPS_REPORT=$(PORT_BUILD)/$(GROUPS_STAGE)/groups_SS.rpt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit -no_init $(ROOT)/flow/common/path_groups.tcl \
	  > $(PORT_BUILD)/$(GROUPS_STAGE)/groups_SS.log 2>&1 || { grep -h "FAIL\|Error" $(PORT_BUILD)/$(GROUPS_STAGE)/groups_SS.log; exit 1; }
	python3 scripts/path_groups.py $(PORT_BUILD)/$(GROUPS_STAGE)/groups_SS.rpt | tee $(PORT_BUILD)/$(GROUPS_STAGE)/groups_SS.txt
