# =============================================================================
# grade.mk
# Revision 2.0, the 1.5 GHz grade, built anew from RTL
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
GRADE_BLOCK    := $(BUILD)/$(GRADE_NAME)$(if $(GRADE_TRIAL),-trial)
GRADE_SRC      := $(GRADE_BLOCK)/src
GRADE_RTL_PATCHES := $(GATES_PATCHES) $(if $(GRADE_TRIAL),,$(sort $(wildcard eco/rev-2.0-*.patch)))
GRADE_FLOW_PATCH  := flow/rev-2.0-flow.patch
GRADE_COPIED   := $(ECO_COPIED) $(sort $(wildcard flow/*.tcl flow/*.py scripts/*.tcl))
GRADE_RTL_FILES := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_DESIGN   := $(GRADE_BLOCK)/design.json
GRADE_FLOW     := $(GRADE_SRC)/flow

# A leak price of 0.16 in place of 0.1 holds SLVT near a fifth of the cells
# at 666 ps, where 0.1 gave 30% (physical datasheet, section 12)
GRADE_SYNTH_FIGURES := leak_price 0.16 derate 0.05 pin_trees 8

# Every signal pin of 1.4, as the grade's pin stage places them. The table
# is generated from the rebuilt 1.4 final DEF and committed, and
# pin-table-check fails when the two part.
GRADE_PIN_TABLE := flow/pins-1.4.tsv

# Revision 2.0 keeps the ID of 1.4, since the register map and the function
# at 1.41 GHz are unchanged
GRADE_ID       := $(GATES_ID)

# The grade is built from the 1.0 block's make only
ifeq ($(BLOCK),$(BUILD)/$(TOP))

# -----------------------------------------------------------------------------
# Sources and flow scripts
# -----------------------------------------------------------------------------

# The 1.0 sources take the 1.1, 1.3 and 1.4 patches and then those of 2.0.
# The layout scripts are copied beside them and take the 2.0 flow patch, so
# the scripts of the released layouts stay as they are.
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
