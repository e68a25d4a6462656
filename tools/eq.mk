# ======================================================================
# eq.mk: eqcheck of the placed partition against its RTL
# ======================================================================

# eqcheck refuses a path through a link and inputs in its own folder,
# so it runs in the real build folder with the inputs one level down.
EQ_PORT_DIR   = $(realpath $(BUILD))/es_port/eq
EQ_PORT_FILES = $(call design_files,designs/es_port$(GRADE_TAG).json)
EQ_PLACED     = $(BUILD)/es_port/orfs/results/asap7/es_port/base/3_3_place_gp.odb
EQ_SYNTH      = $(BUILD)/es_port/synth
EQ_LIBS       = $(SS_LIBS) $(MEMORY_LIB)
EQ_COMMA     := ,
EQ_EMPTY     :=
EQ_SPACE     := $(EQ_EMPTY) $(EQ_EMPTY)

.PHONY: eq-es_port

eq-es_port: $(EQ_PLACED) $(EQ_SYNTH)/es_port.v tools/eq_es_port.yaml
	rm -rf $(EQ_PORT_DIR)
	mkdir -p $(EQ_PORT_DIR)/in
	gatesyn ref --top es_port $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --ignore-assertions --findings $(EQ_PORT_DIR)/in/findings.txt -o $(EQ_PORT_DIR)/in/ref.v \
	  $(EQ_PORT_FILES) > $(EQ_PORT_DIR)/ref.log 2>&1
	LAYOUT_DB=$(EQ_PLACED) LAYOUT_OUT=$(EQ_PORT_DIR)/in/placed.v \
	  $(LAYPNR) -exit -no_init $(ROOT)/flow/common/write_netlist.tcl > $(EQ_PORT_DIR)/netlist.log 2>&1
	python3 tools/eq_drop_port.py $(EQ_PORT_DIR)/in/placed.v $(EQ_PORT_DIR)/in/net.v scan_out
	cp -r $(EQ_SYNTH)/stages $(EQ_PORT_DIR)/in/stages
	{ cat tools/eq_es_port.yaml; \
	  echo "liberty_files: [$(subst $(EQ_SPACE),$(EQ_COMMA) ,$(strip $(EQ_LIBS)))]"; } > $(EQ_PORT_DIR)/job.yaml
	cd $(EQ_PORT_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 5 run.log; exit $$status
