# ======================================================================
# stamps.mk: content stamps that decide when a stage reruns
# ======================================================================

STAMPS         := $(BUILD)/stamps
stamp           = $(STAMPS)/$(1).sha256

# A stamp holds the hashes of its stage's inputs and the settings and
# tool versions that count. It is rewritten only when they differ, and
# make reads its date again after the recipe, so an unchanged stamp
# leaves its stage alone. Every stamp recipe starts with +, so that
# make -n and -q renew stamps too and list the stages that a changed
# source reruns.
STAMP_DRY_RUN   = $(if $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS))),--dry-run)
CONTENT_STAMP   = bash scripts/content_stamp.sh --root $(ROOT) --build $(BUILD) $(STAMP_DRY_RUN)

.PHONY: FORCE
FORCE:

# A stamp of source files alone: $(1) name, $(2) files
define source_stamp
$(call stamp,$(1)): FORCE
	+@$$(CONTENT_STAMP) $$@ $(2)
endef
