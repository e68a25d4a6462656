# ======================================================================
# Makefile: build, test and sign-off targets of Duvetyn-ES
# ======================================================================

SHELL      := /bin/bash
ROOT       := $(abspath .)
BUILD      := $(ROOT)/build
ECO_SRC    := $(BUILD)/eco/src
ECO12_SRC  := $(BUILD)/eco12/src
G1125_SRC  := $(ROOT)/build/g1125/src
G1125_SRC12 := $(ROOT)/build/g1125/src12
THREADS    ?= 8

# Speed grade of the layout: empty for 1.0 GHz, 1125 for the 1.125 GHz
# grade, whose make runs under build/g1125 with the grade's constraints,
# flow settings and design files (GRADE_TAG names them)
GRADE      ?=
ifeq ($(GRADE),)
GRADE_TAG  :=
else ifeq ($(GRADE),1125)
GRADE_TAG  := _1125
else
$(error GRADE is empty or 1125, not $(GRADE))
endif

# Install locations of the layout flow and the kits on this machine, where
# the environment does not name them
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.PHONY: all lint test clean check-pin-table-selftest

all: lint

# ----------------------------------------------------------------------
# Tool-specific rules live under tools/
# ----------------------------------------------------------------------
# The stamps come first, since every level's rules name them.
include tools/stamps.mk
include $(sort $(filter-out tools/stamps.mk tools/eco.mk tools/eco12.mk,$(wildcard tools/*.mk)))
# The ECOs' rules name both levels' stages, so they come last, 1.2's
# after 1.1's, whose layouts it starts from
include tools/eco.mk
include tools/eco12.mk
include tests/formal/formal.mk
-include model/murphi/model.mk

# ----------------------------------------------------------------------
# RTL lint with Verilator
# ----------------------------------------------------------------------
RTL_FILES  := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

# The PLL stub has ports only, so the behavioural model stands in for it
LINT_FILES := $(filter-out rtl/es_pll.sv,$(RTL_FILES)) model/es_pll_control.sv model/es_pll.sv \
              model/ICGx1_ASAP7_75t_R.sv model/fakeregfile_128x64.sv

# The PLL model's delays are at least 1 ps at run time (see model/es_pll.sv),
# so the zero-delay scheduling that Verilator assumes for a computed delay is
# not needed.
lint:
	verilator --lint-only --timing --no-sched-zero-delay --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module duvetyn_es lint/waivers.vlt $(LINT_FILES)

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------
# The pin-table script on its own small layouts
# ----------------------------------------------------------------------
# Each good layout must print the committed tables, and each bad one must
# fail with its own fault (tests/cases/pin_table/cases.txt).
PIN_TABLE_CASES := tests/cases/pin_table

check-pin-table-selftest:
	@passed=0; failed=0; \
	while read layout lef expected; do \
	  case "$$layout" in \#*|"") continue;; esac; \
	  arguments="$(PIN_TABLE_CASES)/$$layout"; \
	  [ "$$lef" = - ] || arguments="$$arguments --lef $(PIN_TABLE_CASES)/$$lef"; \
	  output=$$(python3 scripts/pin_table.py $$arguments 2>&1); status=$$?; \
	  case "$$expected" in \
	    *.rst) [ $$status -eq 0 ] && diff -u $(PIN_TABLE_CASES)/$$expected - <<< "$$output" > /dev/null; good=$$?;; \
	    *) [ $$status -eq 1 ] && grep -q "^pin_table: " <<< "$$output" && grep -qF -- "$$expected" <<< "$$output"; good=$$?;; \
	  esac; \
	  if [ $$good -eq 0 ]; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-24s exit %d  %s\n' $$result $$layout $$status "$$(head -n 1 <<< "$$output" | cut -c1-70)"; \
	done < $(PIN_TABLE_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# The PLL's behavioural model alone, in an event-driven simulator
# ----------------------------------------------------------------------
# Icarus Verilog wakes the processes that a change of cfg reaches in
# another order than the project's simulators, so a model whose clock
# depends on that order stops there. check-pll-model counts clk_out's
# edges after three changes of cfg (tb/pll_model_tb.sv) and passes only
# on the bench's closing PASS line with three windows passed;
# check-pll-model-selftest runs the same check on a copy of the model
# that reads continuous assignments of cfg after waiting on it
# (tests/cases/pll_model), where it must fail in the first two windows.
PLL_MODEL_DIR := $(BUILD)/pll_model
PLL_MODEL_SIM  = iverilog -g2012 -o $(1)/pll_model.vvp $(1)/es_pll_control.sv $(1)/es_pll.sv tb/pll_model_tb.sv \
                 && vvp -n $(1)/pll_model.vvp

.PHONY: check-pll-model check-pll-model-selftest
check-pll-model:
	@rm -rf $(PLL_MODEL_DIR)/good && mkdir -p $(PLL_MODEL_DIR)/good
	@cp model/es_pll_control.sv model/es_pll.sv $(PLL_MODEL_DIR)/good/
	@set -o pipefail; $(call PLL_MODEL_SIM,$(PLL_MODEL_DIR)/good) 2>&1 | tee $(PLL_MODEL_DIR)/good.log
	@[ "$$(grep -c '^pll_model: pass ' $(PLL_MODEL_DIR)/good.log)" = 3 ] && ! grep -q 'FAIL' $(PLL_MODEL_DIR)/good.log \
	  && [ "$$(grep -v 'finish called' $(PLL_MODEL_DIR)/good.log | tail -n 1)" = "PLL MODEL PASS" ] \
	  || { echo "check-pll-model: FAIL: the model's clock does not run as set (see $(PLL_MODEL_DIR)/good.log)"; exit 1; }

check-pll-model-selftest:
	@rm -rf $(PLL_MODEL_DIR)/stale && mkdir -p $(PLL_MODEL_DIR)/stale
	@cp model/es_pll_control.sv model/es_pll.sv $(PLL_MODEL_DIR)/stale/
	@patch -p1 -s -d $(PLL_MODEL_DIR)/stale < tests/cases/pll_model/stale_cfg_wait.patch
	@$(call PLL_MODEL_SIM,$(PLL_MODEL_DIR)/stale) > $(PLL_MODEL_DIR)/stale.log 2>&1; status=$$?; \
	  cat $(PLL_MODEL_DIR)/stale.log; \
	  if [ $$status -eq 0 ] && grep -q '^pll_model: FAIL unknown to 0x5120: 0 rising edges' $(PLL_MODEL_DIR)/stale.log \
	     && grep -q '^pll_model: FAIL 0x0000 to 0x5120: 0 rising edges' $(PLL_MODEL_DIR)/stale.log \
	     && [ "$$(grep -v 'finish called' $(PLL_MODEL_DIR)/stale.log | tail -n 1)" = "PLL MODEL FAIL" ]; then \
	    echo "check-pll-model-selftest: pass: the check fails on the stale model, its clock stopped in both windows"; \
	  else \
	    echo "check-pll-model-selftest: FAIL: the check did not fail on the stale model as expected"; exit 1; \
	  fi

# ----------------------------------------------------------------------
# Release 1.1: the patched copy of the sources
# ----------------------------------------------------------------------
# The 1.0 sources stay as they are. The 1.1 changes of the RTL, the
# testbench and the model are patches in eco/, applied here to a copy,
# which the 1.1 synthesis, bench and sign-off configurations read.
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv))

.PHONY: eco-src eco-lint
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call stamp,eco-src)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

$(eval $(call source_stamp,eco-src,$(ECO_PATCHES) $(ECO_SOURCES)))

# Lint of the patched RTL, with the kit cells' models
ECO_LINT_FILES := $(patsubst %,$(ECO_SRC)/%,$(filter-out rtl/es_pll.sv,$(filter rtl/%,$(subst build/eco/src/,,\
                  $(shell python3 -c "import json;print(' '.join(json.load(open('designs/duvetyn_es_eco.json'))['files']))" 2>/dev/null))))) \
                  $(addprefix $(ECO_SRC)/model/,es_pll_control.sv es_pll.sv ICGx1_ASAP7_75t_R.sv fakeregfile_128x64.sv \
                  TIEHIx1_ASAP7_75t_R.sv TIELOx1_ASAP7_75t_R.sv)

eco-lint: eco-src
	verilator --lint-only --timing --no-sched-zero-delay --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module duvetyn_es lint/waivers.vlt $(ECO_LINT_FILES)

# ----------------------------------------------------------------------
# Release 1.2: the fix of the two-to-one shrink, on release 1.1
# ----------------------------------------------------------------------
# Release 1.2's patches apply after release 1.1's, to a copy of their
# own, so that releases 1.0 and 1.1 build exactly as before.
ECO12_PATCHES := $(ECO_PATCHES) eco/rtl_1_2.patch $(wildcard eco/bench_1_2.patch)

.PHONY: eco12-src eco12-lint
eco12-src: $(ECO12_SRC)/applied

$(ECO12_SRC)/applied: $(call stamp,eco12-src)
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r rtl tb model $(ECO12_SRC)/
	for patch in $(ECO12_PATCHES); do patch -p1 -s -d $(ECO12_SRC) < $$patch || exit 1; done
	@find $(ECO12_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

$(eval $(call source_stamp,eco12-src,$(ECO12_PATCHES) $(ECO_SOURCES)))

eco12-lint: eco12-src
	verilator --lint-only --timing --no-sched-zero-delay --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module duvetyn_es lint/waivers.vlt $(subst $(ECO_SRC),$(ECO12_SRC),$(ECO_LINT_FILES))

# ----------------------------------------------------------------------
# The 1.125 GHz grade: release 1.2's function at a 0.888 ns core period
# ----------------------------------------------------------------------
# The grade's RTL changes are a patch applied after release 1.2's, to a
# copy of its own, so that releases 1.0 to 1.2 build exactly as before.
# Every layout target of the grade runs as g1125-TARGET, which makes
# TARGET under build/g1125 with the grade's constraints and settings.
G1125_BUILD   := $(ROOT)/build/g1125
G1125_PATCHES := $(ECO12_PATCHES) $(wildcard eco/rtl_1125.patch) $(wildcard eco/bench_1125.patch)
G1125_MAKE     = $(MAKE) --no-print-directory GRADE=1125 BUILD=$(G1125_BUILD)

.PHONY: g1125-src g1125-lint
g1125-src: $(G1125_SRC)/applied

$(G1125_SRC)/applied: $(call stamp,g1125-src)
	rm -rf $(G1125_SRC)
	mkdir -p $(G1125_SRC)
	cp -r rtl tb model $(G1125_SRC)/
	for patch in $(G1125_PATCHES); do patch -p1 -s -d $(G1125_SRC) < $$patch || exit 1; done
	@find $(G1125_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

$(eval $(call source_stamp,g1125-src,$(G1125_PATCHES) $(ECO_SOURCES)))

# Release 1.2's RTL with the grade's bench, for the bench's own evidence
G1125_SRC12_PATCHES := $(ECO12_PATCHES) $(wildcard eco/bench_1125.patch)

.PHONY: g1125-src12
g1125-src12: $(G1125_SRC12)/applied

$(G1125_SRC12)/applied: $(call stamp,g1125-src12)
	rm -rf $(G1125_SRC12)
	mkdir -p $(G1125_SRC12)
	cp -r rtl tb model $(G1125_SRC12)/
	for patch in $(G1125_SRC12_PATCHES); do patch -p1 -s -d $(G1125_SRC12) < $$patch || exit 1; done
	@find $(G1125_SRC12) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

$(eval $(call source_stamp,g1125-src12,$(G1125_SRC12_PATCHES) $(ECO_SOURCES)))

g1125-lint: g1125-src
	verilator --lint-only --timing --no-sched-zero-delay --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module duvetyn_es lint/waivers.vlt $(subst $(ECO_SRC),$(G1125_SRC),$(ECO_LINT_FILES))

ifeq ($(GRADE),)
g1125-%: g1125-src
	+$(G1125_MAKE) $*
endif

# Sign-off of the grade from a clean checkout: both levels' layouts, the
# sign-off command on each, then the project's own checks on the grade's
# layouts. The top's frozen comparison starts from release 1.2's final
# DEF, so release 1.2's layouts are built too.
.PHONY: signoff-1125 signoff-es_port_1125 signoff-duvetyn_es_1125 check-own-1125

signoff-1125:
	$(call signoff_run,signoff-es_port_1125 signoff-duvetyn_es_1125,check-own-1125,es_port_1125 duvetyn_es_1125)

signoff-es_port_1125: g1125-src
	+$(G1125_MAKE) synth-es_port final-es_port views-es_port
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/es_port_1125.toml $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/es_port_1125

signoff-duvetyn_es_1125: signoff-es_port_1125 layouts-1.2
	+$(G1125_MAKE) synth-duvetyn_es final-duvetyn_es power-sources
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/duvetyn_es_1125.toml $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/duvetyn_es_1125

check-own-1125: g1125-src
	+$(G1125_MAKE) check-own

# Release 1.2's layouts of both levels, in the order that make signoff
# builds them, also under make -j
.PHONY: layouts-1.2
layouts-1.2:
	+$(MAKE) --no-print-directory -j1 eco12-src eco12-synth-es_port eco-es_port eco12-es_port \
	  eco12-synth-duvetyn_es eco-duvetyn_es eco12-views-es_port eco12-duvetyn_es

# ----------------------------------------------------------------------
# Continuous integration: the test command
# ----------------------------------------------------------------------
test:
	bash scripts/run_checks.sh

# ----------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------
# Release 1.2 is the metal-only ECO of release 1.1, itself the ECO of
# release 1.0, so make signoff builds all three releases' layouts and
# judges 1.2's: each level's sign-off, the partition first since the
# top's reads its verdict, then the project's own checks on the 1.2
# layouts. make signoff-1.1 and make signoff-base judge releases 1.1 and
# 1.0 the same way.
.PHONY: signoff signoff-1.1 signoff-base signoff-es_port signoff-duvetyn_es signoff-es_port_eco \
        signoff-duvetyn_es_eco signoff-es_port_eco12 signoff-duvetyn_es_eco12 power-sources power-sources-eco

# Both levels are judged even when the partition's verdict fails, and the
# target fails at the end on either verdict. RECORD=1 renews the recorded
# figures in runs/signoff.csv, which is then committed, and RELEASE=1
# holds both levels to the release bars. A release run compares its
# figures with the record, so the two are runs of their own.
ifeq ($(RECORD)$(RELEASE),11)
$(error RECORD=1 and RELEASE=1 are runs of their own: record first, then release)
endif
SIGNOFF_FLAGS := -j $(THREADS) $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_STATUS = $(BUILD)/signoff_status

# $(1) the levels' sign-off targets, $(2) the own checks, $(3) the names
define signoff_run
	@rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory $(1)
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory $(2); echo $$? > $(SIGNOFF_STATUS)/own
	@failed=""; for level in $(3) own; do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo missing); \
	  echo "signoff $$level: exit $$status"; \
	  [ "$$status" = 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi
endef

signoff:
	$(call signoff_run,signoff-es_port_eco12 signoff-duvetyn_es_eco12,check-own-eco12,es_port_eco12 duvetyn_es_eco12)

signoff-1.1:
	$(call signoff_run,signoff-es_port_eco signoff-duvetyn_es_eco,check-own-eco,es_port_eco duvetyn_es_eco)

signoff-base:
	$(call signoff_run,signoff-es_port signoff-duvetyn_es,check-own HANDOFF_RELEASE=1.0,es_port duvetyn_es)

signoff-es_port: final-es_port views-es_port
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/es_port.toml $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/es_port

signoff-duvetyn_es: final-duvetyn_es power-sources signoff-es_port
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/duvetyn_es.toml $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/duvetyn_es

# The frozen comparison starts from release 1.0's final DEF
signoff-es_port_eco: eco-src eco-synth-es_port final-es_port eco-es_port
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/es_port_eco.toml $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/es_port_eco

signoff-duvetyn_es_eco: eco-synth-duvetyn_es final-duvetyn_es eco-views-es_port eco-duvetyn_es power-sources-eco \
                        signoff-es_port_eco
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/duvetyn_es_eco.toml $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/duvetyn_es_eco

# The frozen comparison starts from release 1.1's final DEF
signoff-es_port_eco12: eco12-src eco12-synth-es_port eco-es_port eco12-es_port
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/es_port_eco12.toml $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/es_port_eco12

signoff-duvetyn_es_eco12: eco12-synth-duvetyn_es eco-duvetyn_es eco12-views-es_port eco12-duvetyn_es \
                          $(BUILD)/eco12/duvetyn_es/power_sources.toml signoff-es_port_eco12
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/duvetyn_es_eco12.toml $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/duvetyn_es_eco12

# Sign-off's power sources under the top's bumps, from the partition's
# abstract; sign-off compares them with the committed table
power-sources: $(BUILD)/duvetyn_es/power_sources.toml
power-sources-eco: $(BUILD)/eco/duvetyn_es/power_sources.toml

$(BUILD)/duvetyn_es/power_sources.toml: $(call stamp,duvetyn_es-power_sources)
	@mkdir -p $(@D)
	tclsh flow/duvetyn_es/bumps.tcl $(BUILD)/es_port/views/es_port.lef > $@

$(call stamp,duvetyn_es-power_sources): $(BUILD)/es_port/views/es_port.lef FORCE
	+@$(CONTENT_STAMP) --run 'tclsh=echo "puts [info patchlevel]" | tclsh' \
	  --product $(BUILD)/es_port/views/es_port.lef $@ flow/duvetyn_es/bumps.tcl flow/duvetyn_es/outline.tcl

$(BUILD)/eco/duvetyn_es/power_sources.toml: $(BUILD)/eco/es_port/views/es_port.lef flow/duvetyn_es/bumps.tcl \
                                            flow/duvetyn_es/outline.tcl
	@mkdir -p $(@D)
	tclsh flow/duvetyn_es/bumps.tcl $< > $@

# Hand-off views and their manifest: tools/handoff.mk
