# ======================================================================
# grade.mk: bench and sign-off of the 1.125 GHz grade
# ======================================================================

# ----------------------------------------------------------------------
# Release 1.2's bench on the grade's RTL
# ----------------------------------------------------------------------
# The same files, runs and arguments as sign-off's bench of the grade,
# four runs at a time, each with its time.
G1125_BENCH_DIR   := $(ROOT)/build/g1125/release_bench
G1125_BENCH_BIN   := $(G1125_BENCH_DIR)/obj/Vduvetyn_es_tb
G1125_BENCH_JSON  := designs/duvetyn_es_1125.json
g1125_json         = $(shell python3 -c "import json,sys; d=json.load(open('$(G1125_BENCH_JSON)')); print($(1))")
G1125_BENCH_FILES  = $(filter-out %/es_pll.sv,$(call g1125_json,' '.join(d['files']))) \
                     $(addprefix $(G1125_SRC)/model/,es_pll_control.sv es_pll.sv fakeregfile_128x64.sv \
                     ICGx1_ASAP7_75t_R.sv TIEHIx1_ASAP7_75t_R.sv TIELOx1_ASAP7_75t_R.sv) \
                     $(call g1125_json,' '.join(d['bench']['files']))
G1125_BENCH_RUNS   = $(call g1125_json,' '.join(a.replace(' '$(comma)'$(comma)').replace('+test='$(comma)'') for a in d['bench']['plusargs']))

.PHONY: g1125-bench g1125-bench-build
g1125-bench-build: $(G1125_BENCH_BIN)

$(G1125_BENCH_BIN): $(G1125_SRC)/applied $(G1125_BENCH_JSON)
	@mkdir -p $(G1125_BENCH_DIR)
	verilator $(VERILATOR_OPTS) -Mdir $(G1125_BENCH_DIR)/obj $(G1125_BENCH_FILES) > $(G1125_BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(G1125_BENCH_DIR)/build.log; exit 1)

g1125-bench: g1125-bench-build
	@printf '%s\n' $(G1125_BENCH_RUNS) | xargs -P $(BENCH_THREADS) -I {} sh -c \
	  'name=$$(echo {} | cut -d, -f1); args=$$(echo +test={} | tr , " "); start=$$(date +%s.%N); \
	   $(G1125_BENCH_BIN) $$args +period_ns=$(REF_PERIOD_NS) > $(G1125_BENCH_DIR)/$$name.log 2>&1; \
	   echo "$$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s" > $(G1125_BENCH_DIR)/$$name.time; true'
	@for run in $(G1125_BENCH_RUNS); do \
	  name=$$(echo $$run | cut -d, -f1); log=$(G1125_BENCH_DIR)/$$name.log; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); verdict=FAIL; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $$log; then verdict=pass; fi; \
	  printf '%-12s %-5s %7s %s\n' $$name $$verdict "$$(cat $(G1125_BENCH_DIR)/$$name.time)" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done | tee $(G1125_BENCH_DIR)/summary.txt
	@! grep -q ' FAIL ' $(G1125_BENCH_DIR)/summary.txt
