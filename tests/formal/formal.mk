# ======================================================================
# formal.mk: formal proofs of the RTL with SymbiYosys
# ======================================================================

FORMAL_BUILD     := $(BUILD)/formal
FREE_LIST_TESTS  := tests/formal/free_list
FREE_LIST_WORK   := $(FORMAL_BUILD)/free_list
FREE_LIST_SBY    := $(ROOT)/$(FREE_LIST_TESTS)/free_list_equivalence.sby
FREE_LIST_SHARED := rtl/es_pkg.sv rtl/es_clock_gate.sv model/ICGx1_ASAP7_75t_R.sv

# The selftest's fault: the start's own group loses its priority over
# the groups after it whenever both hold a free segment
FREE_LIST_BREAK  := s/if (start_any) begin/if (start_any \&\& ~|ahead_groups) begin/

.PHONY: check-free-list-equiv check-free-list-equiv-selftest

# ----------------------------------------------------------------------
# The grade's free list against release 1.2's
# ----------------------------------------------------------------------
# Both source copies are made by their own targets first.
# Without its patch the grade's copy holds release 1.2's list, which
# would pass against itself, so identical modules are a failure.
# $(1) run folder, $(2) sed edit of the grade's module or empty
define free_list_stage
	@rm -rf $(1)
	@mkdir -p $(1)
	@cmp -s $(ECO12_SRC)/rtl/es_free_list.sv $(G1125_SRC)/rtl/es_free_list.sv \
	  && { echo "FAIL: the grade's es_free_list is release 1.2's, so there is nothing to prove"; exit 1; } || true
	@for file in $(FREE_LIST_SHARED); do \
	  cmp -s $(ECO12_SRC)/$$file $(G1125_SRC)/$$file \
	    || { echo "FAIL: $$file differs between release 1.2 and the grade"; exit 1; }; \
	  cp $(G1125_SRC)/$$file $(1)/; \
	done
	@sed 's/^module es_free_list$$/module es_free_list_1_2/' $(ECO12_SRC)/rtl/es_free_list.sv > $(1)/es_free_list_1_2.sv
	@grep -q '^module es_free_list_1_2$$' $(1)/es_free_list_1_2.sv \
	  || { echo "FAIL: release 1.2's es_free_list was not renamed"; exit 1; }
	@sed '$(2)' $(G1125_SRC)/rtl/es_free_list.sv > $(1)/es_free_list.sv
	@cp $(FREE_LIST_TESTS)/free_list_pair.sv $(FREE_LIST_TESTS)/free_list_equivalence.sv $(1)/
endef

# Only status PASS, with basecase and induction both passed, is a proof.
check-free-list-equiv: g1125-src eco12-src
	$(call free_list_stage,$(FREE_LIST_WORK)/proof,)
	@cd $(FREE_LIST_WORK)/proof && sby -f -d run $(FREE_LIST_SBY) > sby.log 2>&1; \
	status=$$?; \
	grep -E 'summary|DONE' sby.log; \
	result=$$(cat run/status 2>/dev/null | cut -d ' ' -f 1); \
	if [ $$status -ne 0 ] || [ "$$result" != PASS ]; then \
	  grep -E 'Assert failed|ERROR' sby.log | head -n 20; \
	  echo "FAIL: free list equivalence $${result:-not run} (sby exit $$status), see $(FREE_LIST_WORK)/proof"; \
	  exit 1; \
	fi; \
	echo "PASS: the grade's es_free_list equals release 1.2's at every output"

# The broken variant must fail on a counterexample trace in which an
# output differs, not only an invariant.
check-free-list-equiv-selftest: g1125-src eco12-src
	$(call free_list_stage,$(FREE_LIST_WORK)/selftest,$(FREE_LIST_BREAK))
	@cmp -s $(G1125_SRC)/rtl/es_free_list.sv $(FREE_LIST_WORK)/selftest/es_free_list.sv \
	  && { echo "FAIL: the broken variant could not be made"; exit 1; } || true
	@cd $(FREE_LIST_WORK)/selftest && sby -f -d run $(FREE_LIST_SBY) > sby.log 2>&1; \
	status=$$?; \
	grep -E 'Assert failed|counterexample|DONE' sby.log; \
	result=$$(cat run/status 2>/dev/null | cut -d ' ' -f 1); \
	if [ "$$result" != FAIL ] || [ $$status -eq 0 ] || ! ls run/engine_0/trace*.vcd > /dev/null 2>&1; then \
	  echo "FAIL: the broken variant gave $${result:-no status} (sby exit $$status), not a counterexample"; \
	  exit 1; \
	fi; \
	if ! grep -qE 'Assert failed in free_list_equivalence: (seg_empty|seg_gnt|seg_gnt_id|free_count)_equal' sby.log; then \
	  echo "FAIL: the broken variant's counterexample shows no output differing"; \
	  exit 1; \
	fi; \
	echo "PASS: the broken variant fails with a counterexample"
