# ======================================================================
# model.mk: model checking of the resize protocol and the pipeline
# ======================================================================

MODEL_SRC     := model/murphi
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300

.PHONY: model model-variants

# ----------------------------------------------------------------------
# One run: copy, set constants, generate, compile, check
# ----------------------------------------------------------------------
# $(1) model, $(2) run name, $(3) constant settings NAME=value,
# $(4) expected result: pass, or a fragment of the expected error.
# A time-out fails either way, because the verifier did not finish.
define model_run
	@set -e; \
	out=$(MODEL_BUILD)/$(2); \
	mkdir -p $(MODEL_BUILD); \
	cp $(MODEL_SRC)/$(1).m $$out.m; \
	for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *:\).*;/\1 $$value;/" $$out.m; \
	  grep -q "^  $$name *: $$value;" $$out.m || { echo "$(2): no constant $$name"; exit 1; }; \
	done; \
	rumur --quiet --threads $(MODEL_THREADS) --output $$out.c $$out.m; \
	gcc -O2 -mcx16 -o $$out $$out.c -lpthread; \
	status=0; \
	timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1 || status=$$?; \
	summary=$$(grep -m1 'rules fired in' $$out.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$(2): FAIL, time-out after $(MODEL_LIMIT) s ($$out.log)"; exit 1; \
	fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$out.log; then \
	    grep -m1 -A2 'following is the error' $$out.log || tail -5 $$out.log; \
	    echo "$(2): FAIL ($$out.log)"; exit 1; \
	  fi; \
	  echo "$(2): pass, $$summary"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$(4)' $$out.log; then \
	    echo "$(2): FAIL, expected the error '$(4)' ($$out.log)"; exit 1; \
	  fi; \
	  echo "$(2): fails as expected, '$(4)', $$summary"; \
	fi
endef

# ----------------------------------------------------------------------
# Models as specified
# ----------------------------------------------------------------------
model:
	$(call model_run,resize_messages,resize_messages,,pass)
	$(call model_run,pipeline,pipeline,,pass)

# ----------------------------------------------------------------------
# Faults, their fixes and an open fault
# ----------------------------------------------------------------------
# The ingress keeps the last slot unless a run sets the slot 0 pair.
SLOT_0 := KEEP_SLOT_ZERO=true KEEP_LAST_SLOT=false

model-variants:
	$(call model_run,resize_messages,messages_no_switch_wait,WAIT_FOR_SWITCH=false,a channel never has more slots than segments)
	$(call model_run,resize_messages,messages_switch_mid_command,WAIT_FOR_SWITCH=false REFUSE_WHILE_ARMED=false MAPS_BEFORE_COMMAND=false,switch of an armed partition that is not ready)
	$(call model_run,pipeline,pipeline_bypass_omitted,BYPASS_COMMAND_WRITES=false,write context taken from a closed channel)
	$(call model_run,pipeline,pipeline_open_starved,FULL_GRANTS=true,liveness property)
	$(call model_run,pipeline,pipeline_open_from_flops,FULL_GRANTS=true OPEN_FROM_FLOPS=true,pass)
	$(call model_run,pipeline,pipeline_phase9_stale_increment,PHASE9_CATCH_UP=false,word dropped at full load)
	$(call model_run,pipeline,pipeline_phase9_stale_increment_slot_0,PHASE9_CATCH_UP=false $(SLOT_0),word dropped at full load)
	$(call model_run,pipeline,pipeline_catch_up_without_wait,UNLINK_WAIT=false $(SLOT_0),word dropped at full load)
	$(call model_run,pipeline,pipeline_switch_at_ready,READY_EDGES=0 $(SLOT_0),word dropped at full load)
	$(call model_run,pipeline,pipeline_slot_0_slow_ramp,RAMP_INTERVAL_MIN=3 $(SLOT_0),pass)
	$(call model_run,pipeline,pipeline_shrink_keeps_slot_0,$(SLOT_0),liveness property)
