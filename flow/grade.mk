# =============================================================================
# grade.mk
# Revision 2.1, the 1.5 GHz grade, built anew from RTL
# =============================================================================

GRADE_NAME     := $(TOP)-1500
GRADE_CONFIG   := signoff/$(GRADE_NAME).toml
GRADE_SDC_DIR  := constraints/1500
GRADE_FUNC_SDC := $(GRADE_SDC_DIR)/$(TOP).func.sdc
GRADE_SHIFT_SDC := $(GRADE_SDC_DIR)/$(TOP).shift.sdc
GRADE_PERIOD_NS := 0.666

# The trial of the physical datasheet builds the 1.4 RTL at the grade's
# period in a folder of its own, through placement only
GRADE_TRIAL    ?=
# An experiment of the layout builds in a folder of its own
GRADE_VARIANT  ?=
GRADE_BLOCK    := $(BUILD)/$(GRADE_NAME)$(if $(GRADE_TRIAL),-trial)$(GRADE_VARIANT)
GRADE_SRC      := $(GRADE_BLOCK)/src
GRADE_PATCH_GLOB  := eco/rev-2.0-*.patch eco/rev-2.1-*.patch
GRADE_RTL_PATCHES := $(GATES_PATCHES) $(if $(GRADE_TRIAL),,$(foreach glob,$(GRADE_PATCH_GLOB),$(sort $(wildcard $(glob)))))
GRADE_FLOW_PATCH  := flow/rev-2.0-flow.patch flow/rev-2.1-flow.patch
GRADE_COPIED   := $(ECO_COPIED) $(sort $(wildcard flow/*.tcl flow/*.py flow/*.mk scripts/*.tcl))
GRADE_RTL_FILES := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_DESIGN   := $(GRADE_BLOCK)/design.json
GRADE_FLOW     := $(GRADE_SRC)/flow

# A leak price of 0.25 in place of 0.1 maps 16% of the cells to SLVT at
# 666 ps, where 0.1 gave 30%, and leaves the layout's repair room under the
# 28% ceiling (physical datasheet, section 12.2)
GRADE_SYNTH_FIGURES ?= leak_price 0.25 derate 0.05 pin_trees 8

# Every signal pin of 1.4, as the grade's pin stage places them. The table
# is generated from the rebuilt 1.4 final DEF and committed, and
# pin-table-check fails when the two part.
GRADE_PIN_TABLE := flow/pins-1.4.tsv

# The grade keeps the ID of 1.4, since the register map is unchanged
GRADE_ID       := $(GATES_ID)

# The grade is built from the 1.0 block's make only
ifeq ($(BLOCK),$(BUILD)/$(TOP))

# -----------------------------------------------------------------------------
# Sources and flow scripts
# -----------------------------------------------------------------------------

# The 1.0 sources take the 1.1, 1.3 and 1.4 patches and then those of 2.0
# and 2.1. The layout scripts are copied beside them and take the grade's
# flow patches, so the scripts of the released layouts stay as they are.
$(GRADE_BLOCK)/src.sha256: content-check
	$(call content_stamp,$@,$(GRADE_COPIED) $(GRADE_RTL_PATCHES) $(GRADE_FLOW_PATCH),$(GRADE_SRC) $(GRADE_RTL_PATCHES))

$(GRADE_DESIGN): $(GRADE_BLOCK)/src.sha256 scripts/eco_design.py
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp --parents $(GRADE_COPIED) $(GRADE_SRC)/
	for patch in $(GRADE_RTL_PATCHES) $(GRADE_FLOW_PATCH); do \
	  patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	! find $(GRADE_SRC) -name '*.rej' | grep .
	python3 scripts/eco_design.py --design $(GRADE_SRC)/design.json --prefix $(GRADE_SRC) --out $@ \
	  --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_FUNC_SDC) --plusarg +period_ns=$(GRADE_PERIOD_NS)

.PHONY: grade-src
grade-src: $(GRADE_DESIGN)

# -----------------------------------------------------------------------------
# Make of the grade's own block
# -----------------------------------------------------------------------------

# Every target of the layout, views and checks runs again on the grade's
# folder, with its RTL, constraints and scripts
# The netlist and the layout's SDC are named too, since the outer make
# exports its own to the environment.
GRADE_MAKE = $(MAKE) --no-print-directory BLOCK=$(GRADE_BLOCK) RTL_FILES='$(GRADE_RTL_FILES)' \
  NETLIST=$(GRADE_BLOCK)/synth/$(TOP).v FLOW_SDC=$(GRADE_FUNC_SDC) \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_DIR=$(GRADE_FLOW) \
  SIGNOFF_CONFIG=$(GRADE_CONFIG) RESET_X_ARGS=+id_value=$(GRADE_ID) SYNTH_FIGURES='$(GRADE_SYNTH_FIGURES)' \
  FLOW_SPARES=1 FLOW_PIN_TABLE=$(GRADE_PIN_TABLE) CHECK_SCRIPTS=$(GRADE_SRC)/scripts

.PHONY: grade-synth grade-place grade-cts grade-groute grade-layout
grade-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) synth

grade-place grade-cts grade-groute: grade-%: $(GRADE_DESIGN)
	$(GRADE_MAKE) $*

grade-layout: $(GRADE_DESIGN)
	$(GRADE_MAKE) finish

# -----------------------------------------------------------------------------
# Timing, gate, proof and views
# -----------------------------------------------------------------------------

GRADE_FINAL_DB := $(GRADE_BLOCK)/layout/11_finish.odb
GRADE_PLACED   := $(GRADE_BLOCK)/layout/6_place.def

.PHONY: grade-timing grade-route-gate grade-equiv grade-views grade-abstracts grade-early
grade-timing: grade-layout
	$(GRADE_MAKE) final-timing loops

grade-route-gate: grade-timing
	$(GRADE_MAKE) route-gate

# The final netlist against the 2.1 RTL and its synthesis
grade-equiv: grade-layout
	$(GRADE_MAKE) equiv-final

grade-views: grade-layout
	$(GRADE_MAKE) views

# The abstracts of 2.1 and 1.4 alone, which the drop-in check reads
grade-abstracts: grade-layout gates-layout
	$(GRADE_MAKE) abstract
	$(GATES_MAKE) abstract

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_PLACED) --out $(SIGNOFF_OUT)/$(GRADE_NAME)-early

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

# The flow places the spare cells before routing, whose repair adds and
# removes buffers, so the spare check's start is the final layout without
# its spares
GRADE_SPARE_START := $(GRADE_BLOCK)/checks/spare_start.def

$(GRADE_SPARE_START): $(GRADE_FINAL_DB) scripts/spare_start.py
	@mkdir -p $(@D)
	python3 scripts/spare_start.py --def $(GRADE_BLOCK)/final/$(TOP).def --out $@

.PHONY: grade-check-floorplan grade-scan-shift grade-reset-x grade-check-spares grade-own-checks \
  grade-bump-sources-check grade-sram-clock grade-sram-clock-netlists
grade-check-floorplan: grade-place
	$(GRADE_MAKE) check-floorplan

grade-scan-shift: grade-layout
	$(GRADE_MAKE) scan-shift-final

grade-reset-x: grade-layout
	$(GRADE_MAKE) reset-x reset-x-netlist

grade-check-spares: $(GRADE_SPARE_START)
	$(GRADE_MAKE) check-spares SPARE_START=$(GRADE_SPARE_START)

# The grade keeps the M9 straps of 1.4, so the committed feed points of
# 1.4 must be those of its layout too
grade-bump-sources-check: grade-layout
	$(GRADE_MAKE) bump-sources-check

# The 2.1 RTL keeps every module of 1.4 but those that its patches name, so
# every other file must equal its 1.4 copy byte for byte, and the flat
# references of both, with those modules boxed, must be the same
GRADE_CHANGED_RTL := $(sort $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(wildcard $(GRADE_PATCH_GLOB))))
GRADE_CHANGED_MODULES := $(basename $(notdir $(GRADE_CHANGED_RTL)))

.PHONY: grade-rtl-diff
grade-rtl-diff: $(GRADE_DESIGN) $(GATES_DESIGN)
	@status=0; \
	for file in $(RTL_FILES); do \
	  if cmp -s $(GATES_SRC)/$$file $(GRADE_SRC)/$$file; then \
	    echo "same     $$file"; \
	  elif echo ' $(GRADE_CHANGED_RTL) ' | grep -q " $$file "; then \
	    echo "patched  $$file"; \
	  else \
	    echo "CHANGED  $$file, which no 2.x patch names"; status=1; \
	  fi; \
	done; \
	[ -n "$(GRADE_CHANGED_RTL)" ] || { echo "grade-rtl-diff: no RTL file in the 2.x patches"; status=1; }; \
	exit $$status
	@mkdir -p $(GRADE_BLOCK)/rtl_diff
	$(call synth_reference,$(GRADE_BLOCK)/rtl_diff/ref-1.4.v,$(GRADE_BLOCK)/synth/liberty.txt,$(GRADE_CHANGED_MODULES),$(GATES_RTL_FILES))
	$(call synth_reference,$(GRADE_BLOCK)/rtl_diff/ref-2.1.v,$(GRADE_BLOCK)/synth/liberty.txt,$(GRADE_CHANGED_MODULES),$(GRADE_RTL_FILES))
	@cmp $(GRADE_BLOCK)/rtl_diff/ref-1.4.v $(GRADE_BLOCK)/rtl_diff/ref-2.1.v \
	  && echo "grade-rtl-diff: the references of 1.4 and 2.1 with $(GRADE_CHANGED_MODULES) boxed are the same" \
	  || { echo "grade-rtl-diff: the references of 1.4 and 2.1 differ outside $(GRADE_CHANGED_MODULES)"; exit 1; }

# The port clock check of the histogram SRAMs, on the 2.1 RTL and both
# netlists, with the runs of the grade's bench at its period
GRADE_CLOCK_MAKE = $(MAKE) --no-print-directory -o $(GRADE_DESIGN) GATES_BLOCK=$(GRADE_BLOCK) \
  GATES_SRC=$(GRADE_SRC) GATES_DESIGN=$(GRADE_DESIGN) GATES_RTL_FILES='$(GRADE_RTL_FILES)'

grade-sram-clock: $(GRADE_DESIGN)
	$(GRADE_CLOCK_MAKE) gates-sram-clock

grade-sram-clock-netlists: grade-layout grade-synth
	$(GRADE_CLOCK_MAKE) gates-sram-clock-netlists

grade-own-checks: grade-layout grade-synth gates-views $(GRADE_SPARE_START)
	status=0; \
	$(GRADE_MAKE) own-checks OWN_CHECKS='$(OWN_CHECKS) check-spares' SPARE_START=$(GRADE_SPARE_START) || status=1; \
	$(MAKE) --no-print-directory grade-sram-clock grade-sram-clock-netlists || status=1; \
	$(MAKE) --no-print-directory check-dropin pin-table-check grade-rtl-diff || status=1; \
	$(MAKE) --no-print-directory reset-window reset-window-bench burst-start burst-start-mutant burst-unit || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: grade-signoff grade-signoff-function grade-mutants-apb grade-mutants-burst
grade-signoff-function: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(GRADE_NAME)-function

# Draws of mutants in the APB slave and the burst unit, the modules that 2.0
# and 2.1 change
grade-mutants-apb grade-mutants-burst: grade-mutants-%: $(GRADE_DESIGN)
	signoff run signoff/$(GRADE_NAME)-$*.toml --only lock,mutants --out $(SIGNOFF_OUT)/$(GRADE_NAME)-$*

# The frozen table and the drop-in check read the rebuilt 1.4 final DEF and
# abstract
grade-signoff: gates-layout gates-views grade-views grade-route-gate grade-equiv grade-bump-sources-check
	status=0; \
	signoff run $(GRADE_CONFIG) --out $(SIGNOFF_OUT)/$(GRADE_NAME) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

.PHONY: grade-handoff
grade-handoff: grade-views grade-timing
	$(GRADE_MAKE) block-handoff HANDOFF_REVISION=2.1 HANDOFF_RUN=release-2.1 \
	  HANDOFF_EXTRA=$(GRADE_BLOCK)/final/$(SPARE_LIST)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The routed layout before fill, cells and macros only
GRADE_PICTURE := runs/layout-2.1.png

.PHONY: grade-picture
grade-picture: grade-layout
	@mkdir -p $(GRADE_BLOCK)/reports $(GRADE_BLOCK)/logs
	PICTURE_DEF=$(GRADE_BLOCK)/layout/10_eco.def PICTURE_PNG=$(GRADE_BLOCK)/reports/layout_wide.png PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(GRADE_BLOCK)/logs/picture.log 2>&1
	magick $(GRADE_BLOCK)/reports/layout_wide.png -resize 640x -colors 16 $(GRADE_PICTURE)

# -----------------------------------------------------------------------------
# Pin table of 1.4
# -----------------------------------------------------------------------------

.PHONY: pin-table pin-table-check
pin-table: $(GATES_FINAL_DB)
	python3 scripts/pin_table.py --def $(GATES_BLOCK)/final/$(TOP).def --out $(GRADE_PIN_TABLE)

pin-table-check: $(GATES_FINAL_DB)
	@mkdir -p $(GRADE_BLOCK)/checks
	python3 scripts/pin_table.py --def $(GATES_BLOCK)/final/$(TOP).def --out $(GRADE_BLOCK)/checks/pins-1.4.tsv
	@cmp $(GRADE_PIN_TABLE) $(GRADE_BLOCK)/checks/pins-1.4.tsv \
	  || { echo "pin-table-check: $(GRADE_PIN_TABLE) differs from the 1.4 layout's, run make pin-table"; exit 1; }

endif
