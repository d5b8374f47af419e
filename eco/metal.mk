# =============================================================================
# metal.mk
# Revision 1.3 as a metal-only ECO on the routed 1.2 database
# =============================================================================

METAL_NAME      := $(TOP)-eco3
METAL_BLOCK     := $(BUILD)/$(METAL_NAME)
METAL_SRC       := $(METAL_BLOCK)/src
METAL_PATCHES   := $(ECO_PATCHES) $(sort $(wildcard eco/rev-1.3-*.patch))
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_DESIGN    := $(METAL_BLOCK)/design.json
METAL_FINAL_DB  := $(METAL_BLOCK)/layout/11_finish.odb
METAL_START     := $(SPARE_BLOCK)/final/$(TOP).def
METAL_ID        := 4D494D13

# The 1.3 block is built from the 1.0 block's make only
ifeq ($(BLOCK),$(BUILD)/$(TOP))

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The frozen sources are copied, and the 1.1 patches and then the 1.3
# patches are applied to the copy in that order
$(METAL_BLOCK)/src.sha256: content-check
	$(call content_stamp,$@,$(ECO_COPIED) $(METAL_PATCHES),$(METAL_SRC) $(METAL_PATCHES))

$(METAL_DESIGN): $(METAL_BLOCK)/src.sha256 scripts/eco_design.py
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp --parents $(ECO_COPIED) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	! find $(METAL_SRC) -name '*.rej' | grep .
	python3 scripts/eco_design.py --design $(METAL_SRC)/design.json --prefix $(METAL_SRC) --out $@

.PHONY: metal-src metal-synth
metal-src: $(METAL_DESIGN)

METAL_MAKE = $(MAKE) --no-print-directory BLOCK=$(METAL_BLOCK) RTL_FILES='$(METAL_RTL_FILES)' \
  RESET_X_ARGS=+id_value=$(METAL_ID) -o $(METAL_FINAL_DB)

# The 1.3 RTL is synthesized only as the reference of the equivalence
# proofs. The layout takes no cell from it.
metal-synth: $(METAL_DESIGN)
	$(METAL_MAKE) synth

# -----------------------------------------------------------------------------
# Metal-only stages on the routed 1.2 database
# -----------------------------------------------------------------------------

# $(1) script, $(2) stage database
define metal_stage
	@mkdir -p $(METAL_BLOCK)/layout $(METAL_BLOCK)/logs
	@echo "eco: $(1) -> $(2)"
	@BLOCK=$(METAL_BLOCK) ECO_START=$(SPARE_FINAL_DB) ECO_START_CHAINS=$(SPARE_BLOCK)/scan/chains.txt \
	  $(FLOW_PIN) $(PNR) eco/$(1).tcl > $(METAL_BLOCK)/logs/$(2).log 2>&1 \
	  || { rm -f $(METAL_BLOCK)/layout/$(2).odb; tail -n 30 $(METAL_BLOCK)/logs/$(2).log; exit 1; }
endef

# The change keeps the 1.0 floorplan and M7 reservation, which the cell and
# abstract checks read. The stage writes the chains with the mask register.
$(METAL_BLOCK)/layout/16_metal.odb: $(ECO_COMMON) $(call stamps,eco/metal.tcl $(SPARE_FINAL_DB) \
  $(SPARE_BLOCK)/scan/chains.txt $(FLOW_SDC_FILES))
	$(call metal_stage,metal,16_metal)
	@mkdir -p $(METAL_BLOCK)/reports
	cp $(LAYOUT)/1_floorplan.def $(METAL_BLOCK)/layout/1_floorplan.def
	cp $(FINAL_REPORTS)/reserve.rpt $(METAL_BLOCK)/reports/reserve.rpt

$(METAL_FINAL_DB): $(ECO_COMMON) $(call stamps,eco/metal_finish.tcl $(METAL_BLOCK)/layout/16_metal.odb \
  $(FLOW_DIR)/gds.py)
	$(call metal_stage,metal_finish,11_finish)

# Clock arrival and slew of the mask register against its neighbours, and
# the shift mode's slack on its two scan hops
$(METAL_BLOCK)/reports/metal_clock.rpt: $(ECO_COMMON) $(call stamps,eco/metal_report.tcl $(METAL_FINAL_DB))
	$(call metal_stage,metal_report,metal_report)

.PHONY: metal-layout metal-timing metal-route-gate metal-equiv
metal-layout: $(METAL_FINAL_DB)

metal-timing: metal-layout $(METAL_BLOCK)/reports/metal_clock.rpt
	$(METAL_MAKE) final-timing loops

metal-route-gate: metal-timing
	$(METAL_MAKE) route-gate

# The hand-mapped netlist against the patched 1.3 RTL and its synthesis.
# The spare register that holds CTRL[5] takes that register's name in the
# proof's copy of the netlist, since its behaviour alone did not pair it.
metal-equiv: metal-layout metal-synth
	$(METAL_MAKE) equiv-final EQUIV_RENAME=$(METAL_BLOCK)/reports/metal_registers.txt

# -----------------------------------------------------------------------------
# Own checks, views and sign-off of revision 1.3
# -----------------------------------------------------------------------------

.PHONY: metal-check metal-scan-shift metal-reset-x metal-own-checks metal-views metal-bump-sources-check
metal-check: metal-layout
	$(METAL_MAKE) check-spares

# Shift simulation through every chain at its new length, then the
# four-state reset on the 1.3 netlist and on its RTL
metal-scan-shift: metal-layout
	$(METAL_MAKE) scan-shift-final

metal-reset-x: metal-scan-shift
	$(METAL_MAKE) reset-x-netlist

metal-own-checks: metal-layout metal-synth
	$(METAL_MAKE) own-checks OWN_CHECKS='$(OWN_CHECKS) check-spares'

metal-views: metal-layout
	$(METAL_MAKE) views

# The change leaves the grid as it was, so the committed feed points hold
metal-bump-sources-check: metal-layout
	$(METAL_MAKE) bump-sources-check

.PHONY: metal-signoff metal-handoff handoff-1.2
metal-signoff: metal-views metal-route-gate metal-equiv metal-bump-sources-check metal-src
	status=0; \
	signoff run $(METAL_CONFIG) --out $(SIGNOFF_OUT)/$(METAL_NAME) || status=1; \
	$(MAKE) metal-own-checks || status=1; \
	exit $$status

# The hand-off set of revision 1.3 carries the spare list, with the used
# spares marked, beside the views. The 1.2 set stays available from the
# spares' block.
metal-handoff: metal-views
	$(METAL_MAKE) block-handoff HANDOFF_REVISION=1.3 HANDOFF_EXTRA=$(METAL_BLOCK)/final/$(SPARE_LIST)

handoff-1.2: spares-handoff

# -----------------------------------------------------------------------------
# Function checks of revision 1.3
# -----------------------------------------------------------------------------

METAL_CONFIG := signoff/$(METAL_NAME).toml

.PHONY: metal-signoff-function metal-mutants-registers
metal-signoff-function: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(METAL_NAME)-function

# A draw of mutants in the registers, the interval unit and the top, where
# the revision 1.3 logic lies, scored under the same bars
metal-mutants-registers: $(METAL_DESIGN)
	signoff run signoff/$(METAL_NAME)-regs.toml --only lock,mutants --out $(SIGNOFF_OUT)/$(METAL_NAME)-regs

endif
