# ======================================================================
# port_flow.mk: es_port layout flow through placement on laypnr
# ======================================================================

PORT_BUILD    := $(BUILD)/es_port
PORT_WORK     := $(PORT_BUILD)/orfs
PORT_RESULTS  := $(PORT_WORK)/results/asap7/es_port/base
PORT_CONFIG   := $(ROOT)/flow/es_port/config.mk
PORT_NETLIST  := $(PORT_BUILD)/synth/es_port.v
PORT_SDC      := $(ROOT)/constraints/es_port.sdc
LAYPNR        := /usr/local/bin/laypnr

# The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line. DFFHQx4 has no scan twin.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The netlist and SDC are the synthesis results that the flow starts
# from, so make must never rebuild them with its own synthesis.
PORT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PORT_CONFIG) WORK_HOME=$(PORT_WORK) \
	OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(PORT_DONT_USE)" \
	-o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_2_yosys.sdc

PORT_LIBS = $(SS_LIBS) $(MEMORY_LIB)

.PHONY: floorplan-es_port place-es_port gpl-es_port abstract-es_port

# ----------------------------------------------------------------------
# Start: a new netlist or SDC restarts the flow at its first stage
# ----------------------------------------------------------------------
$(PORT_RESULTS)/1_2_yosys.v: $(PORT_NETLIST) $(PORT_SDC)
	@mkdir -p $(@D)
	rm -f $(PORT_RESULTS)/[1-6]_*
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
# The flow does not see its hooks change, so each stage starts from
# nothing when one of its own scripts or settings does.
PORT_STITCH    := flow/es_port/scan_stitch.tcl
PORT_REPAIR    := flow/es_port/place_repair.tcl
PORT_FLOORPLAN := $(PORT_CONFIG) flow/common/scan.tcl \
	$(filter-out $(PORT_STITCH) $(PORT_REPAIR),$(wildcard flow/es_port/*.tcl))

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_RESULTS)/1_2_yosys.v $(PORT_FLOORPLAN)
	rm -f $(PORT_RESULTS)/[23]_*
	$(PORT_ORFS) floorplan > $(PORT_BUILD)/floorplan.log 2>&1 || { tail -n 40 $(PORT_BUILD)/floorplan.log; exit 1; }

$(PORT_RESULTS)/3_3_place_gp.odb: $(PORT_RESULTS)/2_floorplan.odb $(PORT_STITCH)
	rm -f $(PORT_RESULTS)/3_*
	$(PORT_ORFS) $@ > $(PORT_BUILD)/gpl.log 2>&1 || { tail -n 40 $(PORT_BUILD)/gpl.log; exit 1; }

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/3_3_place_gp.odb $(PORT_REPAIR)
	rm -f $(PORT_RESULTS)/3_[45]_* $(PORT_RESULTS)/3_place.*
	$(PORT_ORFS) place > $(PORT_BUILD)/place.log 2>&1 || { tail -n 40 $(PORT_BUILD)/place.log; exit 1; }

# DEF copies for the checker, sign-off's early run and pictures
$(PORT_BUILD)/%/es_port.def: $(PORT_RESULTS)/%.odb
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_OUT=$@ $(LAYPNR) -exit -no_init $(ROOT)/flow/common/write_def.tcl > $(@D)/write_def.log 2>&1

floorplan-es_port: $(PORT_BUILD)/2_floorplan/es_port.def
	python3 scripts/check_floorplan.py --stage floorplan --def $< \
	  --targets flow/es_port/floorplan_targets.toml --config $(PORT_CONFIG)

gpl-es_port: $(PORT_BUILD)/3_3_place_gp/es_port.def
	CHECK_DB=$(PORT_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(PORT_SDC) CHECK_LIBS="$(PORT_LIBS)" \
	CHECK_REPORT=$(PORT_BUILD)/3_3_place_gp/checks.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/common/gpl_checks.tcl > $(PORT_BUILD)/3_3_place_gp/checks.log 2>&1 \
	  || { grep FAULT $(PORT_BUILD)/3_3_place_gp/checks.log | head -n 40; exit 1; }
	python3 scripts/check_floorplan.py --stage gpl --def $< \
	  --targets flow/es_port/floorplan_targets.toml --config $(PORT_CONFIG)

place-es_port: $(PORT_BUILD)/3_place/es_port.def
	LAYOUT_DB=$(PORT_RESULTS)/3_place.odb TIMING_SDC=$(PORT_SDC) TIMING_LIBS="$(PORT_LIBS)" \
	TIMING_REPORT=$(PORT_BUILD)/3_place/timing.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/common/report_timing.tcl > $(PORT_BUILD)/3_place/timing.log 2>&1
	@head -n 3 $(PORT_BUILD)/3_place/timing.txt
	python3 scripts/check_floorplan.py --stage place --def $< \
	  --targets flow/es_port/floorplan_targets.toml --config $(PORT_CONFIG)

# ----------------------------------------------------------------------
# Abstract for the top's floorplan
# ----------------------------------------------------------------------
abstract-es_port: $(PORT_BUILD)/views/es_port.lef

$(PORT_BUILD)/views/es_port.lef: $(PORT_RESULTS)/3_place.odb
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
	while read layout targets settings expected; do \
	  case "$$layout" in \#*|"") continue;; esac; \
	  output=$$(python3 scripts/check_floorplan.py --stage place --def $(FLOORPLAN_CASES)/$$layout \
	    --targets $(FLOORPLAN_CASES)/$$targets --config $(FLOORPLAN_CASES)/$$settings 2>&1); status=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    [ $$status -eq 0 ]; good=$$?; \
	  else \
	    [ $$status -eq 1 ] && grep -qF -- "FAIL: $$expected" <<< "$$output"; good=$$?; \
	  fi; \
	  if [ $$good -eq 0 ]; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-18s %-21s %-16s exit %d\n' $$result $$layout $$targets $$settings $$status; \
	  grep '^FAIL' <<< "$$output" | sed 's/^/       /'; \
	done < $(FLOORPLAN_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Picture of the placed partition
# ----------------------------------------------------------------------
PORT_IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

.PHONY: image-es_port
image-es_port: $(PORT_BUILD)/3_place/es_port.png

$(PORT_BUILD)/3_place/es_port.png: $(PORT_BUILD)/3_place/es_port.def
	IMAGE_LEFS="$(PORT_IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen \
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
