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

lint:
	verilator --lint-only --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module duvetyn_es $(LINT_FILES)

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------
# Continuous integration: the test command
# ----------------------------------------------------------------------
test:
	bash scripts/run_checks.sh
