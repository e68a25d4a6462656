# ======================================================================
# handoff.mk: hand-off views of both levels, written by laypnr
# ======================================================================

HANDOFF          := $(BUILD)/handoff
HANDOFF_WORK     := $(BUILD)/handoff_work
HANDOFF_RECORDS  := $(HANDOFF_WORK)/records
HANDOFF_PNR      := /usr/local/bin/laypnr
HANDOFF_JOBS     ?= 4
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift

# The release handed off: 1.2, the metal-only ECO's layouts, unless
# HANDOFF_RELEASE asks for 1.1 or 1.0. A grade's make hands off that
# grade's own layouts. This file is read before the flows' own, so the
# final layouts are named here again.
ifneq ($(GRADE),)
HANDOFF_RELEASE ?= $(GRADE)
endif
HANDOFF_RELEASE ?= 1.2
ifneq ($(filter 1.0 $(GRADE),$(HANDOFF_RELEASE)),)
HANDOFF_VARIANT      := base
HANDOFF_LEVELS       := $(BUILD)
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_VARIANT      := eco
HANDOFF_LEVELS       := $(BUILD)/eco
else
HANDOFF_VARIANT      := eco12
HANDOFF_LEVELS       := $(BUILD)/eco12
endif
HANDOFF_PORT_RESULTS := $(BUILD)/es_port/orfs/results/asap7/es_port/$(HANDOFF_VARIANT)
HANDOFF_TOP_RESULTS  := $(BUILD)/duvetyn_es/orfs/results/asap7/duvetyn_es/$(HANDOFF_VARIANT)
HANDOFF_PORT_LEF     := $(HANDOFF_LEVELS)/es_port/views/es_port.lef
HANDOFF_PORT_GDS     := $(HANDOFF_LEVELS)/es_port/final/es_port.gds

# Extraction rules and model of each corner. The kit ships one set of
# rules with a single model, so the three SPEF files of a level hold the
# same extraction under the names of the corners.
HANDOFF_RULES_SS ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RULES_TT ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RULES_FF ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_MODEL_SS ?= 0
HANDOFF_MODEL_TT ?= 0
HANDOFF_MODEL_FF ?= 0

HANDOFF_RECORD    = python3 scripts/handoff_manifest.py record
handoff_tag       = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

# Libraries of one corner for a level's sessions: $(1) level, $(2) corner.
# The top loads the partition's hand-off view and the PLL's view of the
# same corner in place of the memory.
handoff_libs = $(call corner_libs,$(2)) $(if $(filter duvetyn_es,$(1)), \
	$(HANDOFF)/es_port/es_port_$(call handoff_tag,$(2)).lib $(HANDOFF)/es_pll/es_pll_$(call handoff_tag,$(2)).lib, \
	$(MEMORY_LIB))

# Inputs of a top session that must be the files handed off
handoff_views = $(if $(filter duvetyn_es,$(1)), \
	--input "partition view=$(HANDOFF)/es_port/es_port_$(call handoff_tag,$(2)).lib=es_port/es_port_$(call handoff_tag,$(2)).lib" \
	--input "PLL view=$(HANDOFF)/es_pll/es_pll_$(call handoff_tag,$(2)).lib=es_pll/es_pll_$(call handoff_tag,$(2)).lib")

# One laypnr session, whose output is removed if it fails: $(1) script,
# $(2) environment, $(3) log
define handoff_session
	@mkdir -p $(@D) $(dir $(3))
	$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_PNR) -exit -no_init $(ROOT)/flow/common/$(1) > $(3) 2>&1 \
	  || { tail -n 20 $(3); rm -f $@; exit 1; }
endef

# ----------------------------------------------------------------------
# One level: $(1) level, $(2) results folder
# ----------------------------------------------------------------------
# Every file that describes the layout is written from 6_final.odb in a
# session of its own, and its record holds the SHA-256 of the database
# that the session read.
define handoff_level
HANDOFF_FILES_$(1) := $(1).odb $(1).def $(1).gds $(1).v $(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef $(1)_$(call handoff_tag,$(corner)).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

$(HANDOFF)/$(1)/$(1).odb: $(2)/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(HANDOFF_RECORD) --file $(1)/$(1).odb --level $(1) --target $$@ --layout $$< $$(HANDOFF_$(1)_SOURCES) \
	  --out $(HANDOFF_RECORDS)/$(1)/$(1).odb.json

$(HANDOFF)/$(1)/$(1).def: $(2)/6_final.odb flow/common/write_def.tcl
	$$(call handoff_session,write_def.tcl,LAYOUT_DB=$$< LAYOUT_OUT=$$@,$(HANDOFF_WORK)/$(1)/def.log)
	$$(HANDOFF_RECORD) --file $(1)/$(1).def --level $(1) --target $$@ --layout $$< --out $(HANDOFF_RECORDS)/$(1)/$(1).def.json

# The GDS is the flow's merge of the final DEF, and is judged against
# the hand-off DEF by its content
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_LEVELS)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(HANDOFF_RECORD) --file $(1)/$(1).gds --level $(1) --target $$@ --input "flow GDS=$$<" \
	  --out $(HANDOFF_RECORDS)/$(1)/$(1).gds.json

$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.odb flow/common/write_final_netlist.tcl
	$$(call handoff_session,write_final_netlist.tcl,LAYOUT_DB=$$< LAYOUT_OUT=$$@,$(HANDOFF_WORK)/$(1)/netlist.log)
	$$(HANDOFF_RECORD) --file $(1)/$(1).v --level $(1) --target $$@ --layout $$< --out $(HANDOFF_RECORDS)/$(1)/$(1).v.json

$(HANDOFF)/$(1)/$(1).lef: $(2)/6_final.odb flow/common/write_abstract.tcl
	$$(call handoff_session,write_abstract.tcl,LAYOUT_DB=$$< LAYOUT_OUT=$$@,$(HANDOFF_WORK)/$(1)/abstract.log)
	$$(HANDOFF_RECORD) --file $(1)/$(1).lef --level $(1) --target $$@ --layout $$< --out $(HANDOFF_RECORDS)/$(1)/$(1).lef.json

# The views' SDC, without the set_driving_cell lines that would add the
# clock driver to every arc
$(HANDOFF_WORK)/$(1)/$(1)_views.sdc: constraints/$(1)$(GRADE_TAG).sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(2),$(mode))))
endef

# ----------------------------------------------------------------------
# One corner of a level: $(1) level, $(2) results folder, $(3) corner
# ----------------------------------------------------------------------
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(3).spef: $(2)/6_final.odb $(HANDOFF_RULES_$(3)) flow/common/write_spef.tcl
	$$(call handoff_session,write_spef.tcl,LAYOUT_DB=$$< EXTRACTION_RULES=$(HANDOFF_RULES_$(3)) \
	  EXTRACTION_MODEL=$(HANDOFF_MODEL_$(3)) LAYOUT_OUT=$$@,$(HANDOFF_WORK)/$(1)/spef_$(3).log)
	$$(HANDOFF_RECORD) --file $(1)/$(1)_$(3).spef --level $(1) --target $$@ --layout $$< \
	  --input "extraction rules=$(HANDOFF_RULES_$(3))" --out $(HANDOFF_RECORDS)/$(1)/$(1)_$(3).spef.json

# Each corner's view in a session that has loaded that corner alone,
# behind the tree and with the extracted parasitics handed off
$(HANDOFF)/$(1)/$(1)_$(call handoff_tag,$(3)).lib: $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_$(3).spef \
	$(HANDOFF_WORK)/$(1)/$(1)_views.sdc flow/common/write_timing_view.tcl \
	$(if $(filter duvetyn_es,$(1)),$(HANDOFF)/es_port/es_port_$(call handoff_tag,$(3)).lib \
	$(HANDOFF)/es_pll/es_pll_$(call handoff_tag,$(3)).lib)
	$$(call handoff_session,write_timing_view.tcl,VIEW_DB=$$< VIEW_LIBS="$$(call handoff_libs,$(1),$(3))" \
	  VIEW_SDC=$(HANDOFF_WORK)/$(1)/$(1)_views.sdc VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef VIEW_TREE=1 \
	  VIEW_NAME=$(1)_$(call handoff_tag,$(3)) VIEW_OUT=$$@,$(HANDOFF_WORK)/$(1)/view_$(3).log)
	$$(HANDOFF_RECORD) --file $(1)/$$(@F) --level $(1) --target $$@ --layout $$< \
	  --input "SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef=$(1)/$(1)_$(3).spef" \
	  --input "views SDC=$(HANDOFF_WORK)/$(1)/$(1)_views.sdc" $$(call handoff_views,$(1),$(3)) \
	  --out $(HANDOFF_RECORDS)/$(1)/$$(@F).json
endef

# ----------------------------------------------------------------------
# One mode of a level: $(1) level, $(2) results folder, $(3) mode
# ----------------------------------------------------------------------
# The mode's constraints as the slow corner resolves them on the final
# layout, with the reference registers of the port budgets named
define handoff_mode
$(HANDOFF)/$(1)/$(1)_$(3).sdc: $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_SS.spef constraints/$(1)$(GRADE_TAG).sdc \
	flow/common/write_constraints.tcl \
	$(if $(filter duvetyn_es,$(1)),$(HANDOFF)/es_port/es_port_ss.lib $(HANDOFF)/es_pll/es_pll_ss.lib)
	$$(call handoff_session,write_constraints.tcl,CONSTRAINTS_LIBS="$$(call handoff_libs,$(1),SS)" LAYOUT_DB=$$< \
	  CONSTRAINTS_SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef CONSTRAINTS_SDC=$(ROOT)/constraints/$(1)$(GRADE_TAG).sdc MODE=$(3) \
	  LAYOUT_OUT=$$@,$(HANDOFF_WORK)/$(1)/sdc_$(3).log)
	$$(HANDOFF_RECORD) --file $(1)/$(1)_$(3).sdc --level $(1) --target $$@ --layout $$< \
	  --input "SDC=constraints/$(1)$(GRADE_TAG).sdc" --input "SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef=$(1)/$(1)_SS.spef" \
	  $$(call handoff_views,$(1),SS) --out $(HANDOFF_RECORDS)/$(1)/$(1)_$(3).sdc.json
endef

# The top was laid out on the partition's abstract and merged with its
# GDS, so both must be the ones handed off
HANDOFF_duvetyn_es_SOURCES = --input "partition abstract=$(HANDOFF_PORT_LEF)=es_port/es_port.lef" \
	--input "partition GDS=$(HANDOFF_PORT_GDS)=es_port/es_port.gds"

$(eval $(call handoff_level,es_port,$(HANDOFF_PORT_RESULTS)))
$(eval $(call handoff_level,duvetyn_es,$(HANDOFF_TOP_RESULTS)))

# ----------------------------------------------------------------------
# PLL: the committed views and behavioural model
# ----------------------------------------------------------------------
HANDOFF_FILES_es_pll := es_pll.lef es_pll_ss.lib es_pll_tt.lib es_pll_ff.lib es_pll.sv es_pll_control.sv

$(HANDOFF)/es_pll/%: views/%
	@mkdir -p $(@D)
	cp $< $@
	$(HANDOFF_RECORD) --file es_pll/$* --level - --target $@ --input "committed=$<" --out $(HANDOFF_RECORDS)/es_pll/$*.json

$(HANDOFF)/es_pll/%.sv: model/%.sv
	@mkdir -p $(@D)
	cp $< $@
	$(HANDOFF_RECORD) --file es_pll/$*.sv --level - --target $@ --input "committed=$<" --out $(HANDOFF_RECORDS)/es_pll/$*.sv.json

# ----------------------------------------------------------------------
# Hand-off and its manifest
# ----------------------------------------------------------------------
# The final netlists and parasitics are written here from the final
# databases, so no sign-off run is needed first. The layouts are built
# one after the other, as make signoff builds them, and the views then
# HANDOFF_JOBS at a time. The partition's hand-off views are timed
# against its layout before the manifest is written.
HANDOFF_ENTRIES := $(foreach level,es_port duvetyn_es es_pll,$(addprefix $(level)/,$(HANDOFF_FILES_$(level))))
HANDOFF_TARGETS := $(addprefix $(HANDOFF)/,$(HANDOFF_ENTRIES))
HANDOFF_LIST    := $(HANDOFF_WORK)/files.txt
handoff_level_of = $(if $(filter es_pll/%,$(1)),-,$(firstword $(subst /, ,$(1))))

.PHONY: handoff handoff-files check-handoff check-handoff-selftest check-abstract check-abstract-selftest

handoff:
	$(MAKE) --no-print-directory $(HANDOFF_PORT_RESULTS)/6_final.odb $(HANDOFF_LEVELS)/es_port/final/es_port.gds \
	  $(HANDOFF_PORT_LEF)
	$(MAKE) --no-print-directory $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_LEVELS)/duvetyn_es/final/duvetyn_es.gds
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	$(MAKE) --no-print-directory check-abstract ABSTRACT_VIEWS=$(HANDOFF)/es_port
	$(MAKE) --no-print-directory check-handoff

handoff-files: $(HANDOFF_TARGETS)

# Fails on a missing file, a file without a record, a view written from
# another layout or from inputs other than those handed off, and a GDS
# whose cells differ from its DEF. The manifest is written only on a pass.
check-handoff:
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_LIST)
	@$(foreach entry,$(HANDOFF_ENTRIES),echo "$(entry) $(call handoff_level_of,$(entry))" >> $(HANDOFF_LIST);)
	python3 scripts/handoff_manifest.py check --handoff $(HANDOFF) --records $(HANDOFF_RECORDS) --files $(HANDOFF_LIST)

# ----------------------------------------------------------------------
# Spoiled hand-off inputs for the self-tests
# ----------------------------------------------------------------------
# A partition view at SS from an earlier saved stage, with the clock as
# the stage has it; the top's GDS in place of the partition's; the shift
# SDC over the func SDC without a new record; and a file that no rule
# writes
HANDOFF_STALE := $(HANDOFF_WORK)/stale
HANDOFF_SPOILED := $(HANDOFF_STALE)/4_cts/handoff/es_port/es_port_ss.lib \
	$(addprefix $(HANDOFF_STALE)/foreign/handoff/es_port/,es_port.gds es_port_func.sdc es_port_views.sdc)

$(HANDOFF_STALE)/%/handoff/es_port/es_port_ss.lib: $(HANDOFF_PORT_RESULTS)/%.odb $(HANDOFF_WORK)/es_port/es_port_views.sdc
	$(call handoff_session,write_timing_view.tcl,VIEW_DB=$< VIEW_LIBS="$(call corner_libs,SS) $(MEMORY_LIB)" \
	  VIEW_SDC=$(HANDOFF_WORK)/es_port/es_port_views.sdc VIEW_SPEF= VIEW_TREE=$(if $(filter 3_%,$*),0,1) \
	  VIEW_NAME=es_port_ss VIEW_OUT=$@,$(@D)/view.log)
	$(HANDOFF_RECORD) --file es_port/es_port_ss.lib --level es_port --target $@ --layout $< \
	  --input "views SDC=$(HANDOFF_WORK)/es_port/es_port_views.sdc" --out $(HANDOFF_STALE)/$*/records/es_port/es_port_ss.lib.json

$(HANDOFF_STALE)/foreign/handoff/es_port/es_port.gds: $(BUILD)/duvetyn_es/final/duvetyn_es.gds
	@mkdir -p $(@D)
	cp $< $@
	$(HANDOFF_RECORD) --file es_port/es_port.gds --level es_port --target $@ --input "flow GDS=$<" \
	  --out $(HANDOFF_STALE)/foreign/records/es_port/es_port.gds.json

$(HANDOFF_STALE)/foreign/handoff/es_port/es_port_func.sdc: $(HANDOFF)/es_port/es_port_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_STALE)/foreign/handoff/es_port/es_port_views.sdc: $(HANDOFF_WORK)/es_port/es_port_views.sdc
	@mkdir -p $(@D)
	cp $< $@

# Each case edits a copy of the hand-off and its records, made of hard
# links so that nothing is written into the hand-off itself, and must
# fail with its message, or pass.
HANDOFF_CASES := tests/cases/handoff

check-handoff-selftest: $(HANDOFF_SPOILED)
	@$(MAKE) --no-print-directory check-handoff
	@passed=0; failed=0; \
	while read action path expected; do \
	  case "$$action" in \#*|"") continue;; esac; \
	  work=$(HANDOFF_WORK)/selftest/$$action-$$(basename $$path); \
	  rm -rf $$work; mkdir -p $$work; \
	  cp -al $(HANDOFF) $$work/handoff; cp -a $(HANDOFF_RECORDS) $$work/records; \
	  case $$action in \
	    none)   ;; \
	    delete) rm -f $$work/$$path;; \
	    *)      rm -f $$work/$$path; cp $(HANDOFF_STALE)/$$action/$$path $$work/$$path; \
	            record=records/$${path#handoff/}.json; \
	            if [ -f $(HANDOFF_STALE)/$$action/$$record ]; then \
	              rm -f $$work/$$record; cp $(HANDOFF_STALE)/$$action/$$record $$work/$$record; \
	            fi;; \
	  esac; \
	  python3 scripts/handoff_manifest.py check --handoff $$work/handoff --records $$work/records \
	    --files $(HANDOFF_LIST) > $$work.log 2>&1; \
	  status=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    [ $$status -eq 0 ]; good=$$?; \
	  else \
	    [ $$status -eq 1 ] && grep -qF -- "$$expected" $$work.log; good=$$?; \
	  fi; \
	  if [ $$good -eq 0 ]; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-8s %-42s exit %d\n' $$result $$action $$path $$status; \
	  grep '^FAIL' $$work.log | head -n 3 | sed 's/^/       /'; \
	  rm -rf $$work; \
	done < $(HANDOFF_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# The partition's Liberty against its routed layout
# ----------------------------------------------------------------------
# Both sides are timed in laypnr with the views' SDC, propagated clocks
# and no source latency: the routed partition with its hand-off SPEF of
# the corner, and the view inside a wrapper of the same ports. The views
# judged are those that the top is timed by, unless ABSTRACT_VIEWS names
# another folder.
ABSTRACT_VIEWS     ?= $(HANDOFF_LEVELS)/es_port/views
ABSTRACT_TOLERANCE := 5
ABSTRACT_WORK      := $(HANDOFF_WORK)/abstract
ABSTRACT_WRAPPER   := $(ABSTRACT_WORK)/es_port_view.v
ABSTRACT_SDC       := $(HANDOFF_WORK)/es_port/es_port_views.sdc

$(ABSTRACT_WRAPPER): $(HANDOFF)/es_port/es_port.v scripts/check_abstract.py
	@mkdir -p $(@D)
	python3 scripts/check_abstract.py wrapper --netlist $< --cell es_port --top es_port_view --out $@

# The memory's library is read on the view's side too, because the SDC
# derates its cells by name: $(1) corner, $(2) view, $(3) table
define abstract_view_table
	ABSTRACT_LIBS="$(call corner_libs,$(1)) $(MEMORY_LIB)" ABSTRACT_VIEW=$(2) ABSTRACT_WRAPPER=$(ABSTRACT_WRAPPER) \
	ABSTRACT_TOP=es_port_view ABSTRACT_SDC=$(ABSTRACT_SDC) ABSTRACT_CLOCK=core_clk ABSTRACT_OUT=$(3) \
	  $(HANDOFF_PNR) -exit -no_init $(ROOT)/flow/common/abstract_timing.tcl > $(3).log 2>&1
endef

define abstract_layout_table
$(ABSTRACT_WORK)/layout_$(1).txt: $(HANDOFF_PORT_RESULTS)/6_final.odb $(HANDOFF)/es_port/es_port_$(1).spef \
	$(ABSTRACT_SDC) flow/common/abstract_timing.tcl
	@mkdir -p $$(@D)
	ABSTRACT_LIBS="$$(call corner_libs,$(1)) $$(MEMORY_LIB)" ABSTRACT_DB=$$< ABSTRACT_SPEF=$(HANDOFF)/es_port/es_port_$(1).spef \
	ABSTRACT_SDC=$(ABSTRACT_SDC) ABSTRACT_CLOCK=core_clk ABSTRACT_OUT=$$@ \
	  $(HANDOFF_PNR) -exit -no_init $(ROOT)/flow/common/abstract_timing.tcl > $$@.log 2>&1 \
	  || { tail -n 20 $$@.log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call abstract_layout_table,$(corner))))

# $(1) corner, $(2) view, $(3) name of the view's table
define abstract_corner
	{ $(call abstract_view_table,$(1),$(2),$(ABSTRACT_WORK)/view_$(3)_at_$(1).txt) \
	    || { tail -n 20 $(ABSTRACT_WORK)/view_$(3)_at_$(1).txt.log; echo "FAIL: $(1): view $(2) not timed"; false; } \
	  && python3 scripts/check_abstract.py compare --corner $(1) --layout $(ABSTRACT_WORK)/layout_$(1).txt \
	    --view $(ABSTRACT_WORK)/view_$(3)_at_$(1).txt --tolerance $(ABSTRACT_TOLERANCE); }
endef

# One branch of a shell case statement for the self-test: $(1) corner
define abstract_case
$(1)) $(call abstract_corner,$(1),$$file,$${stage}_$${view}) > $$log 2>&1;;
endef

ABSTRACT_INPUTS := $(ABSTRACT_WRAPPER) $(foreach corner,$(HANDOFF_CORNERS),$(ABSTRACT_WORK)/layout_$(corner).txt)

check-abstract: $(ABSTRACT_INPUTS) $(foreach corner,$(HANDOFF_CORNERS),$(ABSTRACT_VIEWS)/es_port_$(call handoff_tag,$(corner)).lib)
	@status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call abstract_corner,$(corner),$(ABSTRACT_VIEWS)/es_port_$(call handoff_tag,$(corner)).lib,$(call handoff_tag,$(corner))) || status=1;) \
	exit $$status

# Each case times a view at a corner and must fail with its message, or
# pass: the good views, the fast view at the slow corner, and views from
# earlier saved stages.
ABSTRACT_CASES := tests/cases/abstract

check-abstract-selftest: $(ABSTRACT_INPUTS) $(ABSTRACT_VIEWS)/es_port_ss.lib $(ABSTRACT_VIEWS)/es_port_ff.lib \
	$(HANDOFF_STALE)/4_cts/handoff/es_port/es_port_ss.lib $(HANDOFF_STALE)/3_place/handoff/es_port/es_port_ss.lib
	@passed=0; failed=0; \
	while read stage view corner expected; do \
	  case "$$stage" in \#*|"") continue;; esac; \
	  if [ $$stage = 6_final ]; then file=$(ABSTRACT_VIEWS)/es_port_$$view.lib; \
	  else file=$(HANDOFF_STALE)/$$stage/handoff/es_port/es_port_$$view.lib; fi; \
	  log=$(ABSTRACT_WORK)/case_$${stage}_$${view}_$$corner.log; \
	  case $$corner in \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call abstract_case,$(corner))) \
	    *) echo "FAIL: unknown corner $$corner" > $$log; false;; \
	  esac; \
	  status=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    [ $$status -eq 0 ]; good=$$?; \
	  else \
	    [ $$status -ne 0 ] && grep -qF -- "$$expected" $$log; good=$$?; \
	  fi; \
	  if [ $$good -eq 0 ]; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-8s %-3s at %-3s exit %d\n' $$result $$stage $$view $$corner $$status; \
	  grep '^SS\|^TT\|^FF\|^FAIL' $$log | head -n 3 | sed 's/^/       /'; \
	done < $(ABSTRACT_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
