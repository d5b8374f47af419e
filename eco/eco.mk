# =============================================================================
# eco.mk
# Revision 1.1 of mim_top as an ECO on the routed 1.0 database
# =============================================================================

ECO_NAME      := $(TOP)-eco1
ECO_BLOCK     := $(BUILD)/$(ECO_NAME)
ECO_SRC       := $(ECO_BLOCK)/src
ECO_PATCHES   := $(sort $(wildcard eco/rev-1.1-*.patch))
ECO_COPIED    := $(sort $(RTL_FILES) $(wildcard tb/* sim/models/*)) design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DESIGN    := $(ECO_BLOCK)/design.json

# The ECO is built from the 1.0 block only. The inner make of the ECO's own
# folder (ECO_MAKE) sees none of these rules.
ifeq ($(BLOCK),$(BUILD)/$(TOP))

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The frozen sources are copied and the patches applied to the copy in name
# order. The copy's design.json names its files from the project's root, so
# that the sign-off of the ECO reads the patched RTL and testbench.
$(ECO_BLOCK)/src.sha256: content-check
	$(call content_stamp,$@,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_SRC))

$(ECO_DESIGN): $(ECO_BLOCK)/src.sha256 scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep .
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

# -----------------------------------------------------------------------------
# Make of the ECO's own block
# -----------------------------------------------------------------------------

# The targets of the layout, views and checks run again on the ECO's folder,
# with the patched RTL. Its final database is made here and never by the
# layout stages, so the inner make takes it as it lies.
ECO_FINAL_DB := $(ECO_BLOCK)/layout/11_finish.odb
ECO_ID       := 4D494D11
ECO_MAKE      = $(MAKE) --no-print-directory BLOCK=$(ECO_BLOCK) RTL_FILES='$(ECO_RTL_FILES)' \
  RESET_X_ARGS=+id_value=$(ECO_ID) -o $(ECO_FINAL_DB)

.PHONY: eco-synth
eco-synth: $(ECO_DESIGN)
	$(ECO_MAKE) synth

# -----------------------------------------------------------------------------
# ECO stages on the routed 1.0 database
# -----------------------------------------------------------------------------

ECO_COMMON = $(call stamps,eco/common.tcl $(FLOW_COMMON) $(BACKEND_TCL))

# $(1) script, $(2) stage database
define eco_stage
	@mkdir -p $(ECO_BLOCK)/layout $(ECO_BLOCK)/logs
	@echo "eco: $(1) -> $(2)"
	@BLOCK=$(ECO_BLOCK) ECO_START=$(FINAL_DB) ECO_START_CHAINS=$(SCAN_SHIFT_CHAINS) \
	  $(FLOW_PIN) $(PNR) eco/$(1).tcl > $(ECO_BLOCK)/logs/$(2).log 2>&1 \
	  || { rm -f $(ECO_BLOCK)/layout/$(2).odb; tail -n 30 $(ECO_BLOCK)/logs/$(2).log; exit 1; }
endef

# The ECO keeps the 1.0 floorplan and M7 reservation, whose DEF and report
# the cell check and the abstract's check read
$(ECO_BLOCK)/layout/12_eco_edit.odb: $(ECO_COMMON) $(call stamps,eco/edit.tcl $(FINAL_DB) $(SCAN_SHIFT_CHAINS) \
  $(FLOW_SDC_FILES))
	$(call eco_stage,edit,12_eco_edit)
	cp $(LAYOUT)/1_floorplan.def $(ECO_BLOCK)/layout/1_floorplan.def
	cp $(FINAL_REPORTS)/reserve.rpt $(ECO_BLOCK)/reports/reserve.rpt

$(ECO_BLOCK)/layout/13_eco_repair.odb: $(ECO_COMMON) $(call stamps,eco/repair.tcl $(ECO_BLOCK)/layout/12_eco_edit.odb)
	$(call eco_stage,repair,13_eco_repair)

$(ECO_BLOCK)/layout/14_eco_scan_hold.odb: $(ECO_COMMON) \
  $(call stamps,eco/scan_hold.tcl $(ECO_BLOCK)/layout/13_eco_repair.odb $(SHIFT_SDC))
	$(call eco_stage,scan_hold,14_eco_scan_hold)

$(ECO_FINAL_DB): $(ECO_COMMON) $(call stamps,eco/finish.tcl $(ECO_BLOCK)/layout/14_eco_scan_hold.odb $(FLOW_DIR)/gds.py)
	$(call eco_stage,finish,11_finish)

.PHONY: eco-layout eco-timing eco-route-gate eco-equiv
eco-layout: $(ECO_FINAL_DB)

eco-timing: eco-layout
	$(ECO_MAKE) final-timing loops

eco-route-gate: eco-timing
	$(ECO_MAKE) route-gate

# The ECO's netlist against the patched RTL, synthesized as the reference
eco-equiv: eco-layout eco-synth
	$(ECO_MAKE) equiv-final

# Shift simulation through every chain at its new length, then the
# four-state reset on the ECO's netlist and on its RTL
.PHONY: eco-scan-shift eco-reset-x eco-own-checks
eco-scan-shift: eco-layout
	$(ECO_MAKE) scan-shift-final

eco-reset-x: eco-scan-shift
	$(ECO_MAKE) reset-x-netlist

eco-own-checks: eco-layout eco-synth
	$(ECO_MAKE) own-checks
# -----------------------------------------------------------------------------
# Views, bump feed points and sign-off of the ECO
# -----------------------------------------------------------------------------

ECO_CONFIG := signoff/$(ECO_NAME).toml

.PHONY: eco-views eco-bump-sources-check eco-signoff-function eco-mutants-registers eco-signoff eco-handoff
eco-views: eco-layout
	$(ECO_MAKE) views

# The ECO leaves the grid as it was, so the committed feed points hold
eco-bump-sources-check: eco-layout
	$(ECO_MAKE) bump-sources-check

eco-signoff-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(ECO_NAME)-function

# A draw of mutants in the registers and the top alone, where the revision
# 1.1 logic lies, scored under the same bars
eco-mutants-registers: $(ECO_DESIGN)
	signoff run signoff/$(ECO_NAME)-regs.toml --only lock,mutants --out $(SIGNOFF_OUT)/$(ECO_NAME)-regs

eco-signoff: eco-views eco-route-gate eco-equiv eco-bump-sources-check
	status=0; \
	signoff run $(ECO_CONFIG) --out $(SIGNOFF_OUT)/$(ECO_NAME) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

# The hand-off set of revision 1.1, from the ECO's database. The 1.0 set
# stays available from the 1.0 block.
.PHONY: handoff-1.0
eco-handoff: eco-views
	$(ECO_MAKE) block-handoff HANDOFF_REVISION=1.1

handoff-1.0: block-handoff
endif
