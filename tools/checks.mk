# ======================================================================
# checks.mk: the project's own checks beside sign-off
# ======================================================================

CHECKS_BUILD     ?= $(BUILD)/checks
CHECKS_THREADS   ?= 2
CHECKS_PNR       := /usr/local/bin/laypnr
CHECKS_SIM       := poppy sim -f {files} --top {top} --seed 1 --threads $(CHECKS_THREADS)

# Stage of each level that the checks read; both must be saved stages
# of the layout flow, with a database, and for flat timing a SPEF
CHECK_PORT_STAGE ?= 6_final
CHECK_TOP_STAGE  ?= 6_final
CHECK_PORT_DB     = $(BUILD)/es_port/orfs/results/asap7/es_port/base
CHECK_TOP_DB      = $(BUILD)/duvetyn_es/orfs/results/asap7/duvetyn_es/base
CHECK_NETLISTS    = $(CHECKS_BUILD)/netlists

.PHONY: flat-budget-selftest check-own check-scan check-scan-es_port check-scan-exit check-scan-exit-selftest check-reset-x flat-timing \
	check-targets check-own-selftest checks-netlists

# ----------------------------------------------------------------------
# Netlists of the saved stages
# ----------------------------------------------------------------------
# Written afresh on every call from the flow's databases, which this
# file never asks make to build: a missing database is a failure here.
# $(1) database, $(2) netlist
define checks_netlist
	@mkdir -p $(CHECK_NETLISTS)
	@test -f $(1) || { echo "FAIL: no database $(1)"; exit 1; }
	LAYOUT_DB=$(1) LAYOUT_OUT=$(2) $(CHECKS_PNR) -exit -no_init $(ROOT)/flow/common/write_netlist.tcl \
	  > $(2).log 2>&1 || { tail -n 20 $(2).log; echo "FAIL: no netlist from $(1)"; exit 1; }
endef

checks-netlists:
	$(call checks_netlist,$(CHECK_PORT_DB)/$(CHECK_PORT_STAGE).odb,$(CHECK_NETLISTS)/es_port.v)
	$(call checks_netlist,$(CHECK_TOP_DB)/$(CHECK_TOP_STAGE).odb,$(CHECK_NETLISTS)/duvetyn_es.v)

# ----------------------------------------------------------------------
# Scan shift through all 17 chains of the whole design
# ----------------------------------------------------------------------
# The PLL model passes ref_clk in bypass, and the scan pins of every
# partition reach the top's pins, so one run covers every chain.
SCAN_ARGS = --netlist $(CHECK_NETLISTS)/duvetyn_es.v --netlist $(CHECK_NETLISTS)/es_port.v \
	--cell-models $(PLATFORM_DIR)/verilog/stdcell \
	--model model/fakeregfile_128x64.sv --model model/es_pll_control.sv --model model/es_pll.sv \
	--clock ref_clk --clock apb_clk --high scan_en --high test_mode --high rst_n --high apb_rst_n \
	--chains 17 --spare 'spare_*' --simulator "$(CHECKS_SIM) -nospecify --timescale 1ns/1ps"

check-scan: checks-netlists
	python3 scripts/scan_shift_sim.py $(SCAN_ARGS) --work $(CHECKS_BUILD)/scan

# The partition's two chains alone, from its own pins, for a stage that
# the top has not reached
check-scan-es_port:
	$(call checks_netlist,$(CHECK_PORT_DB)/$(CHECK_PORT_STAGE).odb,$(CHECK_NETLISTS)/es_port.v)
	python3 scripts/scan_shift_sim.py --netlist $(CHECK_NETLISTS)/es_port.v --cell-models $(PLATFORM_DIR)/verilog/stdcell \
	  --model model/fakeregfile_128x64.sv --clock clk --high scan_en --high test_mode --high rst_n --chains 2 --spare 'spare_*' \
	  --simulator "$(CHECKS_SIM) -nospecify --timescale 1ns/1ps" --work $(CHECKS_BUILD)/scan_es_port

# ----------------------------------------------------------------------
# Leaving scan test through both resets
# ----------------------------------------------------------------------
# Every flop is shifted to 1, so the PLL's setting is away from reset when
# test_mode falls. Only rst_n and apb_rst_n together bring it back.
SCAN_EXIT_ARGS = --netlist $(CHECK_NETLISTS)/duvetyn_es.v --netlist $(CHECK_NETLISTS)/es_port.v \
	--cell-models $(PLATFORM_DIR)/verilog/stdcell \
	--model model/fakeregfile_128x64.sv --model model/es_pll_control.sv --model model/es_pll.sv \
	--chains 17 --simulator "$(CHECKS_SIM) -nospecify --timescale 1ns/1ps"
SCAN_EXIT_CASES := tests/cases/scan_exit

check-scan-exit: checks-netlists
	python3 scripts/scan_exit_sim.py $(SCAN_EXIT_ARGS) --work $(CHECKS_BUILD)/scan_exit

# Each case asserts a wrong set of resets and must fail with its message
check-scan-exit-selftest: checks-netlists
	@mkdir -p $(CHECKS_BUILD)/scan_exit_cases
	@passed=0; failed=0; \
	while read resets expected; do \
	  case "$$resets" in \#*|"") continue;; esac; \
	  log=$(CHECKS_BUILD)/scan_exit_cases/$$resets.log; \
	  python3 scripts/scan_exit_sim.py $(SCAN_EXIT_ARGS) --reset $$resets \
	    --work $(CHECKS_BUILD)/scan_exit_cases/$$resets > $$log 2>&1; \
	  status=$$?; \
	  [ $$status -eq 1 ] && grep -qF -- "$$expected" $$log; good=$$?; \
	  if [ $$good -eq 0 ]; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-10s exit %d\n' $$result $$resets $$status; \
	  grep '^FAIL' $$log | head -n 3 | sed 's/^/       /'; \
	done < $(SCAN_EXIT_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Four-state reset of the RTL
# ----------------------------------------------------------------------
# Assertions are left out of this run: those of the partition fire on
# the first clock edge, while their reset is still unknown.
RESET_X_SIM = $(CHECKS_SIM) --timescale 1ns/1ps

RESET_X_ARGS ?= $(if $(GRADE),--design designs/duvetyn_es$(GRADE_TAG).json --models $(G1125_SRC)/model)
check-reset-x:
	bash scripts/four_state_reset.sh --work $(CHECKS_BUILD)/reset_x --simulator "$(RESET_X_SIM)" $(RESET_X_ARGS)

# ----------------------------------------------------------------------
# Flat timing of both levels, each mode at SS and FF
# ----------------------------------------------------------------------
# FLAT_PARASITICS=estimated times a layout without SPEF from the
# placement in each level's DEF, and every figure is then marked so.
FLAT_PARASITICS ?= extracted
FLAT_DIR         = $(CHECKS_BUILD)/flat
FLAT_PORT_DEF    = $(BUILD)/es_port/$(if $(filter 6_final,$(CHECK_PORT_STAGE)),final,$(CHECK_PORT_STAGE))/es_port.def
FLAT_TOP_DEF     = $(BUILD)/duvetyn_es/$(if $(filter 6_final,$(CHECK_TOP_STAGE)),final,$(CHECK_TOP_STAGE))/duvetyn_es.def
FLAT_PORT_LEF    = $(BUILD)/es_port/views/es_port.lef
FLAT_PORT_LIB    = $(BUILD)/es_port/views/es_port_ss.lib

ifeq ($(FLAT_PARASITICS),estimated)
FLAT_PORT_SPEF   = $(FLAT_DIR)/es_port_estimated.spef
FLAT_TOP_SPEF    = $(FLAT_DIR)/duvetyn_es_estimated.spef
else
FLAT_PORT_SPEF   = $(CHECK_PORT_DB)/$(CHECK_PORT_STAGE).spef
FLAT_TOP_SPEF    = $(CHECK_TOP_DB)/$(CHECK_TOP_STAGE).spef
endif

# The boundary report reads the partition's budgets from its own SDC
FLAT_PORT_SDC ?= $(ROOT)/constraints/es_port$(GRADE_TAG).sdc

checks_corner = $(subst SS,ss,$(subst FF,ff,$(1)))
flat_libs     = $(call corner_libs,$(1)) $(MEMORY_LIB) views/es_pll_$(call checks_corner,$(1)).lib

# $(1) mode, $(2) corner
define flat_run
	FLAT_LIBS="$(call flat_libs,$(2))" FLAT_TOP=duvetyn_es \
	FLAT_TOP_NETLIST=$(CHECK_NETLISTS)/duvetyn_es.v FLAT_PORT_NETLIST=$(CHECK_NETLISTS)/es_port.v \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	FLAT_SDC=$(ROOT)/constraints/duvetyn_es$(GRADE_TAG).sdc FLAT_MODE=$(1) FLAT_CORNER=$(call checks_corner,$(2)) \
	FLAT_SUMMARY=$(FLAT_DIR)/$(1)_$(call checks_corner,$(2)).txt FLAT_REPORT=$(FLAT_DIR)/$(1)_$(call checks_corner,$(2)).rpt \
	FLAT_LATENCIES=$(FLAT_DIR)/$(1)_$(call checks_corner,$(2))_latency.txt \
	FLAT_THREADS=$(CHECKS_THREADS) FLAT_PORT_SDC=$(FLAT_PORT_SDC) \
	  $(CHECKS_PNR) -exit -no_init $(ROOT)/scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(call checks_corner,$(2)).log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/$(1)_$(call checks_corner,$(2)).log; exit 1; }
	@tail -n 1 $(FLAT_DIR)/$(1)_$(call checks_corner,$(2)).log
endef

# $(1) DEF, $(2) LEFs, $(3) libraries, $(4) SPEF
define flat_estimate
	@test -f $(1) || { echo "FAIL: no DEF $(1) to estimate from"; exit 1; }
	FLAT_ESTIMATE_DEF=$(1) FLAT_ESTIMATE_LEFS="$(2)" FLAT_LIBS="$(3)" FLAT_ESTIMATE_SPEF=$(4) \
	PLATFORM_DIR=$(PLATFORM_DIR) FLAT_THREADS=$(CHECKS_THREADS) \
	  $(CHECKS_PNR) -exit -no_init $(ROOT)/scripts/flat_timing.tcl > $(4).log 2>&1 \
	  || { tail -n 20 $(4).log; exit 1; }
endef

flat-timing: checks-netlists
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
ifeq ($(FLAT_PARASITICS),estimated)
	$(call flat_estimate,$(FLAT_PORT_DEF),$(CELL_LEFS),$(SS_LIBS) $(MEMORY_LIB),$(FLAT_PORT_SPEF))
	$(call flat_estimate,$(FLAT_TOP_DEF),$(CELL_LEFS) $(FLAT_PORT_LEF) views/es_pll.lef,$(SS_LIBS) $(MEMORY_LIB) \
	  $(FLAT_PORT_LIB) views/es_pll_ss.lib,$(FLAT_TOP_SPEF))
endif
	$(call flat_run,func,SS)
	$(call flat_run,func,FF)
	$(call flat_run,shift,SS)
	$(call flat_run,shift,FF)

# ----------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------
# The SLVT share and the flat timing figures, then the floorplan checker
# on both final layouts of the release judged, the same DEFs that flat
# timing reads, for utilization, channels, pin order and the PLL
# keep-out. A trial on estimated parasitics never passes. The targets
# check reads the open items of the configuration judged.
TARGETS_CONFIGURATION ?= duvetyn_es$(GRADE_TAG)
CHECK_TARGETS_ARGS = $(if $(filter estimated,$(FLAT_PARASITICS)),--trial) --configuration $(TARGETS_CONFIGURATION) \
	$(foreach run,func_ss func_ff shift_ss shift_ff,--flat $(FLAT_DIR)/$(run).txt) \
	--netlist $(CHECK_NETLISTS)/duvetyn_es.v --netlist $(CHECK_NETLISTS)/es_port.v

check-targets:
	python3 scripts/check_targets.py $(CHECK_TARGETS_ARGS)
	python3 scripts/check_floorplan.py --stage route --def $(FLAT_PORT_DEF) \
	  --targets flow/es_port/floorplan_targets.toml --config flow/es_port/config$(GRADE_TAG).mk
	python3 scripts/check_floorplan.py --stage route --def $(FLAT_TOP_DEF) \
	  --targets flow/duvetyn_es/floorplan_targets.toml --config flow/duvetyn_es/config$(GRADE_TAG).mk

# ----------------------------------------------------------------------
# The boundary report on a budget that disagrees with the layout
# ----------------------------------------------------------------------
# Flat timing reads a copy of the partition SDC whose control inputs
# take 450 ps, less than the top takes at SS, and the targets must
# then fail on that group. Not in CI: it times the routed layouts.
FLAT_BUDGET_SELFTEST = $(CHECKS_BUILD)/flat_budget_selftest

flat-budget-selftest: checks-netlists
	@rm -rf $(FLAT_BUDGET_SELFTEST)
	@mkdir -p $(FLAT_BUDGET_SELFTEST)/sdc
	cp $(FLAT_PORT_SDC) $(FLAT_BUDGET_SELFTEST)/sdc/
	patch -s -d $(FLAT_BUDGET_SELFTEST)/sdc -p1 < $(OWN_CASES)/budgets/overrun.patch
	+$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_BUDGET_SELFTEST)/flat \
	  FLAT_PORT_SDC=$(FLAT_BUDGET_SELFTEST)/sdc/$(notdir $(FLAT_PORT_SDC))
	@if python3 scripts/check_targets.py $(subst $(FLAT_DIR),$(FLAT_BUDGET_SELFTEST)/flat,$(CHECK_TARGETS_ARGS)) \
	    > $(FLAT_BUDGET_SELFTEST)/targets.log 2>&1; then \
	  echo "FAIL: the targets passed on a budget of 450 ps"; exit 1; fi
	@grep '^FAIL' $(FLAT_BUDGET_SELFTEST)/targets.log
	@grep -q '^FAIL: func ss: boundary control_inputs late .* of 450 ps fails by' $(FLAT_BUDGET_SELFTEST)/targets.log \
	  || { echo "FAIL: the targets did not fail on the control inputs' budget"; exit 1; }
	@echo "flat-budget-selftest: the boundary report failed on the disagreeing budget, as it must"

# ----------------------------------------------------------------------
# All of them, each run whatever the others gave
# ----------------------------------------------------------------------
check-own:
	@failed=""; \
	for rule in check-scan check-scan-exit check-reset-x flat-timing check-targets check-abstract; do \
	  echo "== $$rule"; \
	  $(MAKE) --no-print-directory $$rule || failed="$$failed $$rule"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own: failed:$$failed"; exit 1; fi; \
	echo "check-own: all passed"

# ----------------------------------------------------------------------
# Each check on its own bad inputs
# ----------------------------------------------------------------------
# Every case must fail with its own message. Scan cases break a copy of
# the stage's netlists, reset cases patch a copy of the RTL, target
# cases read small summaries and netlists of their own, and budget cases
# patch a copy of a partition SDC.
OWN_CASES := tests/cases/own

check-own-selftest: checks-netlists
	@mkdir -p $(CHECKS_BUILD)/selftest
	@passed=0; failed=0; index=0; \
	while read check input more expected; do \
	  case "$$check" in \#*|"") continue;; esac; \
	  index=$$((index + 1)); \
	  work=$(CHECKS_BUILD)/selftest/$$index; \
	  log=$$work.log; \
	  flats=$$(for f in $${input//,/ }; do case $$f in \
	    (@*) echo --configuration $${f#@};; (*.pending) echo --pending $(OWN_CASES)/$$f;; \
	    (*) echo --flat $(OWN_CASES)/$$f;; esac; done); \
	  netlists=$$(for f in $${more//,/ }; do echo --netlist $(OWN_CASES)/$$f; done); \
	  case $$check in \
	    scan)    python3 scripts/scan_shift_sim.py $(SCAN_ARGS) --work $$work --break $$input > $$log 2>&1;; \
	    reset-x) bash scripts/four_state_reset.sh --work $$work --patch $(OWN_CASES)/$$input \
	               --simulator "$(RESET_X_SIM)" > $$log 2>&1;; \
	    targets) python3 scripts/check_targets.py $$flats $$netlists > $$log 2>&1;; \
	    budgets) mkdir -p $$work && cp $$more $$work/ && \
	             { [ "$$input" = - ] || patch -s -d $$work -p1 < $(OWN_CASES)/$$input; } && \
	             tclsh scripts/partition_budgets.tcl $$work/$$(basename $$more) func > $$log 2>&1;; \
	    *)       echo "unknown check $$check" > $$log; false;; \
	  esac; \
	  status=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    [ $$status -eq 0 ]; good=$$?; \
	  else \
	    [ $$status -ne 0 ] && grep -qF -- "$$expected" $$log; good=$$?; \
	  fi; \
	  if [ $$good -eq 0 ]; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-8s %-34s exit %d\n' $$result $$check $$input $$status; \
	  grep '^FAIL' $$log | head -n 3 | sed 's/^/       /'; \
	done < $(OWN_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
