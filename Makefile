# ======================================================================
# Makefile: build, test and sign-off targets of Duvetyn-ES
# ======================================================================

SHELL      := /bin/bash
ROOT       := $(abspath .)
BUILD      := $(ROOT)/build
THREADS    ?= 8

.PHONY: all lint test clean

all: lint

# ----------------------------------------------------------------------
# Tool-specific rules live under tools/
# ----------------------------------------------------------------------
include $(sort $(wildcard tools/*.mk))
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
	verilator --lint-only --timing --no-sched-zero-delay --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module duvetyn_es $(LINT_FILES)

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------
# Continuous integration: the test command
# ----------------------------------------------------------------------
test:
	bash scripts/run_checks.sh

# ----------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------
# The partition is built and judged first, since the top's sign-off reads
# its views and its verdict. The project's own checks follow.
.PHONY: signoff signoff-es_port signoff-duvetyn_es handoff

signoff: signoff-es_port signoff-duvetyn_es check-own

signoff-es_port: final-es_port views-es_port
	signoff run signoff/es_port.toml -j $(THREADS)

signoff-duvetyn_es: final-duvetyn_es signoff-es_port
	signoff run signoff/duvetyn_es.toml -j $(THREADS)

# ----------------------------------------------------------------------
# Hand-off views for chip integration
# ----------------------------------------------------------------------
# The final netlists and parasitics are those that the sign-off command
# wrote, so make signoff comes first.
HANDOFF := $(BUILD)/handoff

handoff: final-es_port views-es_port final-duvetyn_es
	mkdir -p $(HANDOFF)
	cp $(BUILD)/es_port/final/es_port.gds $(BUILD)/es_port/final/es_port.def $(HANDOFF)/
	cp $(BUILD)/es_port/views/es_port.lef $(BUILD)/es_port/views/es_port_*.lib $(HANDOFF)/
	cp $(BUILD)/duvetyn_es/final/duvetyn_es.gds $(BUILD)/duvetyn_es/final/duvetyn_es.def $(HANDOFF)/
	cp views/es_pll.lef views/es_pll_*.lib constraints/es_port.sdc constraints/duvetyn_es.sdc $(HANDOFF)/
	cp build/signoff/es_port/layout/final.v $(HANDOFF)/es_port.v
	cp build/signoff/duvetyn_es/layout/final.v $(HANDOFF)/duvetyn_es.v
	for corner in SS TT FF; do \
	  cp build/signoff/es_port/parasitics/$$corner.spef $(HANDOFF)/es_port_$$corner.spef; \
	  cp build/signoff/duvetyn_es/parasitics/$$corner.spef $(HANDOFF)/duvetyn_es_$$corner.spef; \
	done
