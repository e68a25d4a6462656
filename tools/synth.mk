# ======================================================================
# synth.mk: gatesyn synthesis of the partition and the top
# ======================================================================

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
SYNTH_THREADS  := 8

# ----------------------------------------------------------------------
# Libraries: three Vt flavours at one corner, memory last
# ----------------------------------------------------------------------
# $(1) is SS, TT or FF. The dates are those that the platform lists,
# since some corners ship a second, newer file.
SS_VT_TAGS     := LVT RVT SLVT
corner_libs     = $(foreach vt,$(SS_VT_TAGS), \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS        := $(call corner_libs,SS)
MEMORY_LIB     := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
CELL_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# DFFHQx4 has no scan twin, so every flop is a DFFHQN that the layout
# flow swaps for an SDFH. Clock gates come from the RTL alone.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

design_files    = $(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))

# ----------------------------------------------------------------------
# One level: $(1) top, $(2) design file, $(3) SDC, $(4) black boxes,
# $(5) macro libraries, $(6) reset inputs
# ----------------------------------------------------------------------
define synth_level
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/$(1).v: $(call stamp,$(1)-synth)
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$$(@D) \
	SYNTH_FILES="$$(call design_files,$(2))" \
	SYNTH_SDC=$(3) \
	SYNTH_BLACKBOXES="$(4)" \
	SYNTH_RESETS="$(6)" \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_MACRO_LIBS="$(5)" \
	SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_R H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_R L" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $$(@D)/run_record.json tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-04[0-2]" $$(@D)/synth.log || true

# The stamp holds this file whole, since it sets both levels' options.
# Installed libraries count by name and committed ones by content. The
# thread count is left out, because gatesyn gives the same netlist at
# any count.
$(call stamp,$(1)-synth): FORCE
	+@$$(CONTENT_STAMP) --set 'libs=$$(strip $$(SS_LIBS) $(filter /%,$(5)))' --set 'lefs=$$(strip $$(CELL_LEFS))' \
	  --set 'dont_use=$$(SYNTH_DONT_USE)' --run 'gatesyn=gatesyn --version' \
	  $$@ $(2) $(3) $$(call design_files,$(2)) $(filter-out /%,$(5)) tools/synth.tcl tools/synth.mk
endef

$(eval $(call synth_level,es_port,designs/es_port$(GRADE_TAG).json,constraints/es_port$(GRADE_TAG).sdc,,$(MEMORY_LIB),rst_n))

# The top sees the PLL through its committed view and each partition as
# a black box with no timing: its ports are registered on both sides, and
# a view that exists only after the partition's layout would make the
# netlist depend on the order of the build.
TOP_MACRO_LIBS := $(MEMORY_LIB) views/es_pll_ss.lib
$(eval $(call synth_level,duvetyn_es,$(if $(GRADE_TAG),designs/duvetyn_es$(GRADE_TAG).json,design.json),constraints/duvetyn_es$(GRADE_TAG).sdc,es_port es_pll,$(TOP_MACRO_LIBS),rst_n apb_rst_n))
