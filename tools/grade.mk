# ======================================================================
# grade.mk: bench and sign-off of the 1.125 GHz grade
# ======================================================================

# ----------------------------------------------------------------------
# The grade's bench on the grade's RTL
# ----------------------------------------------------------------------
# The same files, runs and arguments as sign-off's bench of the grade,
# four runs at a time, each with its time. The bench is release 1.2's
# with the grade's bench patch.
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

# ----------------------------------------------------------------------
# The grade's bench on release 1.2's RTL and on the grade's
# ----------------------------------------------------------------------
# Each design is run as both sign-off configurations run it: the top's
# runs with the reference period, the partition's with the core period.
G1125_BENCH12_DIR   := $(ROOT)/build/g1125/bench12
G1125_BENCH12_BIN   := $(G1125_BENCH12_DIR)/obj/Vduvetyn_es_tb
G1125_BENCH12_FILES  = $(subst build/g1125/src/,build/g1125/src12/,$(G1125_BENCH_FILES))
G1125_MATRIX_DIR    := $(ROOT)/build/g1125/bench_matrix

.PHONY: g1125-bench-matrix g1125-bench12-build
g1125-bench12-build: $(G1125_BENCH12_BIN)

$(G1125_BENCH12_BIN): $(G1125_SRC12)/applied $(G1125_BENCH_JSON)
	@mkdir -p $(G1125_BENCH12_DIR)
	verilator $(VERILATOR_OPTS) -Mdir $(G1125_BENCH12_DIR)/obj $(G1125_BENCH12_FILES) > $(G1125_BENCH12_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(G1125_BENCH12_DIR)/build.log; exit 1)

g1125-bench-matrix: $(G1125_BENCH_BIN) $(G1125_BENCH12_BIN)
	@status=0; \
	for entry in rtl12_1000:$(G1125_BENCH12_BIN):designs/duvetyn_es_eco12.json:6.4 \
	             rtl12_1000_port:$(G1125_BENCH12_BIN):designs/es_port_eco12.json:1.0 \
	             rtl12_0888:$(G1125_BENCH12_BIN):designs/duvetyn_es_1125.json:6.4 \
	             rtl12_0888_port:$(G1125_BENCH12_BIN):designs/es_port_1125.json:0.888 \
	             grade_0888:$(G1125_BENCH_BIN):designs/duvetyn_es_1125.json:6.4 \
	             grade_0888_port:$(G1125_BENCH_BIN):designs/es_port_1125.json:0.888; do \
	  IFS=: read name binary design period <<< "$$entry"; \
	  echo "== $$name: $$design at period_ns $$period"; \
	  scripts/bench_runs.sh $$binary $$design $$period $(G1125_MATRIX_DIR)/$$name $(BENCH_THREADS) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Self-test of the grade's bench
# ----------------------------------------------------------------------
# A copy of the grade's bench holds each faulty input behind a plusarg
# of its own. Every case must end in BENCH FAIL with its own message, and
# the copy without a faulty plusarg must pass.
G1125_SELFTEST_DIR   := $(ROOT)/build/g1125/bench_selftest
G1125_SELFTEST_BENCH := $(G1125_SELFTEST_DIR)/duvetyn_es_tb.sv
G1125_SELFTEST_BIN   := $(G1125_SELFTEST_DIR)/obj/Vduvetyn_es_tb
G1125_SELFTEST_CASES := tests/cases/bench_1125
G1125_SELFTEST_FILES  = $(patsubst %/tb/duvetyn_es_tb.sv,$(G1125_SELFTEST_BENCH),$(G1125_BENCH_FILES))

.PHONY: g1125-bench-selftest

$(G1125_SELFTEST_DIR):
	mkdir -p $@

$(G1125_SELFTEST_BENCH): $(G1125_SRC)/applied $(G1125_SELFTEST_CASES)/faults.sed | $(G1125_SELFTEST_DIR)
	sed -f $(G1125_SELFTEST_CASES)/faults.sed $(G1125_SRC)/tb/duvetyn_es_tb.sv > $@

$(G1125_SELFTEST_BIN): $(G1125_SELFTEST_BENCH)
	verilator $(VERILATOR_OPTS) -Mdir $(G1125_SELFTEST_DIR)/obj $(G1125_SELFTEST_FILES) > $(G1125_SELFTEST_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(G1125_SELFTEST_DIR)/build.log; exit 1)

g1125-bench-selftest: $(G1125_SELFTEST_BIN)
	@rm -f $(G1125_SELFTEST_DIR)/*.log
	@while IFS='|' read name period args expected; do \
	  case "$$name" in \#*|"") continue;; esac; \
	  while [ $$(jobs -r | wc -l) -ge $(BENCH_THREADS) ]; do sleep 0.2; done; \
	  $(G1125_SELFTEST_BIN) $$args +period_ns=$$period < /dev/null > $(G1125_SELFTEST_DIR)/$$name.log 2>&1 & \
	done < $(G1125_SELFTEST_CASES)/cases.txt; \
	wait
	@while IFS='|' read name period args expected; do \
	  case "$$name" in \#*|"") continue;; esac; \
	  log=$(G1125_SELFTEST_DIR)/$$name.log; \
	  fault=$${args##* +}; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$${fault#*=}" = "$$fault" ] && ! grep -qF "plusargs(\"$$fault\")" $(G1125_SELFTEST_BENCH); then \
	    good=1; echo "$$fault is not in the bench copy" >> $$log; \
	  elif [ -z "$$expected" ]; then \
	    good=1; echo "case $$name gives no message" >> $$log; \
	  elif [ "$$expected" = "BENCH PASS" ]; then \
	    [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR' $$log; good=$$?; \
	  else \
	    [ "$$last" = "BENCH FAIL" ] && grep -qF -- "$$expected" $$log; good=$$?; \
	  fi; \
	  if [ $$good -eq 0 ]; then result=pass; else result=FAIL; fi; \
	  printf '%-4s %-24s %s\n' $$result $$name "$$last"; \
	  grep -F -- "$$expected" $$log | head -n 1 | sed 's/^/       /'; \
	done < $(G1125_SELFTEST_CASES)/cases.txt | tee $(G1125_SELFTEST_DIR)/summary.txt; \
	passed=$$(grep -c '^pass' $(G1125_SELFTEST_DIR)/summary.txt); failed=$$(grep -c '^FAIL' $(G1125_SELFTEST_DIR)/summary.txt); \
	echo "$$passed passed, $$failed failed" | tee -a $(G1125_SELFTEST_DIR)/summary.txt; \
	[ $$passed -gt 0 ] || echo "FAIL: no self-test case was read"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
