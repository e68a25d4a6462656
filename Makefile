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

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  --top-module duvetyn_es model/ICGx1_ASAP7_75t_R.sv model/fakeregfile_128x64.sv $(RTL_FILES)

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------
# Continuous integration: the test command
# ----------------------------------------------------------------------
test:
	bash scripts/run_checks.sh
