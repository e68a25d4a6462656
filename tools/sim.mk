# ======================================================================
# sim.mk: testbench build and runs with Verilator and Poppy
# ======================================================================

BENCH_DIR      := $(BUILD)/bench
BENCH_OBJ      := $(BENCH_DIR)/obj
BENCH_BIN      := $(BENCH_OBJ)/Vduvetyn_es_tb
BENCH_FILES    := $(shell cat tb/bench.f)
BENCH_THREADS  := 4
REF_PERIOD_NS  := 6.4

# One entry per run: name, then its plusargs with commas for spaces
BENCH_RUNS     := workload:+test=workload,+apb_period_ns=4 \
                  resize:+test=resize \
                  switch:+test=switch \
                  refuse:+test=refuse,+apb_period_ns=4 \
                  core_reset:+test=core_reset \
                  core_release:+test=core_release \
                  apb_reset:+test=apb_reset \
                  latency:+test=latency \
                  registers:+test=registers

BENCH_NAMES    := $(foreach r,$(BENCH_RUNS),$(firstword $(subst :, ,$(r))))
bench_args      = $(subst $(comma), ,$(word 2,$(subst :, ,$(filter $(1):%,$(BENCH_RUNS)))))
comma          := ,

VERILATOR_OPTS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                  --timescale 1ns/1ps --top-module duvetyn_es_tb \
                  -O3 --x-assign fast --x-initial fast -j $(BENCH_THREADS)

.PHONY: bench bench-build bench-one bench-list

# ----------------------------------------------------------------------
# Build once, run every run four at a time, fail if any run fails
# ----------------------------------------------------------------------
bench: bench-build
	@rm -f $(BENCH_DIR)/*.log $(BENCH_DIR)/*.time
	@$(MAKE) --no-print-directory -j $(BENCH_THREADS) $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_NAMES)))
	@for name in $(BENCH_NAMES); do \
	  log=$(BENCH_DIR)/$$name.log; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  verdict=FAIL; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $$log; then verdict=pass; fi; \
	  printf '%-12s %-5s %s %s\n' $$name $$verdict "$$(cat $(BENCH_DIR)/$$name.time)" "$$(grep -h '^FIGURE' $$log)"; \
	done | tee $(BENCH_DIR)/summary.txt
	@cat $(BENCH_DIR)/*.time | awk '{ total += $$1 } END { printf "%-12s %-5s %.1f s\n", "all", "", total }'
	@! grep -q ' FAIL ' $(BENCH_DIR)/summary.txt

bench-build: $(BENCH_BIN)

# The file list repeats the design's RTL, less the PLL's black box, whose
# behavioural model follows; a design file missing from it stops the build
$(BENCH_BIN): $(BENCH_FILES) tb/bench.f design.json
	@mkdir -p $(BENCH_DIR)
	@python3 -c "import json,sys; want=[f for f in json.load(open('design.json'))['files'] if f != 'rtl/es_pll.sv']; \
	  have=[l.strip() for l in open('tb/bench.f') if l.startswith('rtl/')]; \
	  sys.exit(0 if want == have else 'tb/bench.f does not follow design.json')"
	verilator $(VERILATOR_OPTS) -Mdir $(BENCH_OBJ) -f tb/bench.f > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# Verilator's own closing lines start with "- " and are not judged
$(BENCH_DIR)/%.log: $(BENCH_BIN)
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) $(call bench_args,$*) +period_ns=$(REF_PERIOD_NS) > $@ 2>&1; \
	echo "$$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s" > $(BENCH_DIR)/$*.time

# ----------------------------------------------------------------------
# One run in the four-state simulator: make bench-one RUN=switch SEED=3
# ----------------------------------------------------------------------
RUN  ?= workload
SEED ?= 1

# A failed assertion or $$error ends the simulator with a failing status
bench-one:
	@mkdir -p $(BENCH_DIR)
	set -o pipefail; \
	poppy sim -f tb/bench.f --top duvetyn_es_tb --timescale 1ns/1ps --seed $(SEED) \
	  $(call bench_args,$(RUN)) +seed=$(SEED) +period_ns=$(REF_PERIOD_NS) \
	  2>&1 | tee $(BENCH_DIR)/$(RUN)-poppy.log
	@grep -v '^- ' $(BENCH_DIR)/$(RUN)-poppy.log | tail -n 1 | grep -qx 'BENCH PASS'

bench-list:
	@for r in $(BENCH_RUNS); do echo "$$r" | tr ',' ' '; done
