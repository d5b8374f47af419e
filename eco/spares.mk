# =============================================================================
# spares.mk
# Revision 1.2 spare cells as an ECO on the routed 1.1 database
# =============================================================================

SPARE_NAME     := $(TOP)-eco2
SPARE_BLOCK    := $(BUILD)/$(SPARE_NAME)
SPARE_FINAL_DB := $(SPARE_BLOCK)/layout/11_finish.odb
SPARE_START    := $(ECO_BLOCK)/final/$(TOP).def
SPARE_LIST     := $(TOP).spares.txt

# Spare placement and tie-off, checked on any block that has spares: the
# final DEF against the DEF that the spares were added to, with the cells
# that a later revision adds listed in CHECK_LATER_CELLS
.PHONY: check-spares
check-spares:
	$(call run_check,spares,check_spares.tcl,CHECK_DEF=$(FINAL_DEF) CHECK_START_DEF=$(SPARE_START) \
	  CHECK_LATER_CELLS=$(CHECK_LATER_CELLS))

# The revision 1.2 function is that of 1.1, so the spares' block reads the
# patched sources and the synthesized netlist of the 1.1 ECO
ifeq ($(BLOCK),$(BUILD)/$(TOP))

SPARE_MAKE = $(MAKE) --no-print-directory BLOCK=$(SPARE_BLOCK) RTL_FILES='$(ECO_RTL_FILES)' \
  SYNTH_DIR=$(ECO_BLOCK)/synth RESET_X_ARGS=+id_value=$(ECO_ID) -o $(SPARE_FINAL_DB)

# -----------------------------------------------------------------------------
# ECO stages on the routed 1.1 database
# -----------------------------------------------------------------------------

# $(1) script, $(2) stage database
define spare_stage
	@mkdir -p $(SPARE_BLOCK)/layout $(SPARE_BLOCK)/logs
	@echo "eco: $(1) -> $(2)"
	@BLOCK=$(SPARE_BLOCK) ECO_START=$(ECO_FINAL_DB) \
	  $(FLOW_PIN) $(PNR) eco/$(1).tcl > $(SPARE_BLOCK)/logs/$(2).log 2>&1 \
	  || { rm -f $(SPARE_BLOCK)/layout/$(2).odb; tail -n 30 $(SPARE_BLOCK)/logs/$(2).log; exit 1; }
endef

# The ECO keeps the 1.0 floorplan, M7 reservation and the 1.1 scan chains,
# which the cell, abstract and shift checks read
$(SPARE_BLOCK)/layout/15_spares.odb: $(ECO_COMMON) $(call stamps,eco/spares.tcl $(ECO_FINAL_DB) $(FLOW_SDC_FILES))
	$(call spare_stage,spares,15_spares)
	@mkdir -p $(SPARE_BLOCK)/reports $(SPARE_BLOCK)/scan
	cp $(LAYOUT)/1_floorplan.def $(SPARE_BLOCK)/layout/1_floorplan.def
	cp $(FINAL_REPORTS)/reserve.rpt $(SPARE_BLOCK)/reports/reserve.rpt
	cp $(ECO_BLOCK)/scan/chains.txt $(SPARE_BLOCK)/scan/chains.txt

$(SPARE_FINAL_DB): $(ECO_COMMON) $(call stamps,eco/spares_finish.tcl $(SPARE_BLOCK)/layout/15_spares.odb \
  $(FLOW_DIR)/gds.py)
	$(call spare_stage,spares_finish,11_finish)

.PHONY: spares-layout spares-timing spares-route-gate spares-equiv
spares-layout: $(SPARE_FINAL_DB)

spares-timing: spares-layout
	$(SPARE_MAKE) final-timing loops

spares-route-gate: spares-timing
	$(SPARE_MAKE) route-gate

# The spares' netlist against the patched 1.1 RTL and its synthesis
spares-equiv: spares-layout eco-synth
	$(SPARE_MAKE) equiv-final

# -----------------------------------------------------------------------------
# Own checks, views and sign-off of revision 1.2
# -----------------------------------------------------------------------------

SPARE_CONFIG := signoff/$(SPARE_NAME).toml

.PHONY: spares-check spares-scan-shift spares-own-checks spares-views spares-bump-sources-check
spares-check: spares-layout
	$(SPARE_MAKE) check-spares

spares-scan-shift: spares-layout
	$(SPARE_MAKE) scan-shift-final

spares-own-checks: spares-layout eco-synth
	$(SPARE_MAKE) own-checks OWN_CHECKS='$(OWN_CHECKS) check-spares'

spares-views: spares-layout
	$(SPARE_MAKE) views

# The spares leave the grid as it was, so the committed feed points hold
spares-bump-sources-check: spares-layout
	$(SPARE_MAKE) bump-sources-check

.PHONY: spares-signoff spares-handoff handoff-1.1
spares-signoff: spares-views spares-route-gate spares-equiv spares-bump-sources-check eco-src
	status=0; \
	signoff run $(SPARE_CONFIG) --out $(SIGNOFF_OUT)/$(SPARE_NAME) || status=1; \
	$(MAKE) spares-own-checks || status=1; \
	exit $$status

# The hand-off set of revision 1.2 carries the spare list beside the views.
# The 1.1 set stays available from the 1.1 ECO's block.
spares-handoff: spares-views
	$(SPARE_MAKE) block-handoff HANDOFF_REVISION=1.2 HANDOFF_EXTRA=$(SPARE_BLOCK)/final/$(SPARE_LIST)

handoff-1.1: eco-handoff
endif
