# =============================================================================
# handoff.mk
# Hand-off folder of mim_top for the chip
# =============================================================================

HANDOFF_DIR      := $(BLOCK)/handoff
HANDOFF_RUN      ?=
HANDOFF_REVISION ?= 1.0
HANDOFF_EXTRA    ?=
HANDOFF_FILES    := $(TOP).gds $(TOP).lef $(notdir $(VIEW_LIBS)) $(TOP).v $(TOP).spef \
                    $(notdir $(VIEW_MODE_SDC)) loops.rpt

# The kit has one set of extraction rules, so the flow writes one SPEF
HANDOFF_SPEF  := one SPEF from the kit's single set of extraction rules, for SS, TT and FF

.PHONY: block-handoff
block-handoff: backend views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(TOP).gds $(VIEW_LEF) $(VIEW_LIBS) $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).spef \
	  $(VIEW_MODE_SDC) $(FINAL_REPORTS)/loops.rpt $(HANDOFF_EXTRA) $(HANDOFF_DIR)/
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --layout $(LAYOUT)/11_finish.odb \
	  --run "$(HANDOFF_RUN)" --revision $(HANDOFF_REVISION) --spef-note "$(HANDOFF_SPEF)" $(HANDOFF_FILES) \
	  $(notdir $(HANDOFF_EXTRA))
