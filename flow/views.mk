# =============================================================================
# views.mk
# Hand-off views of mim_top
# =============================================================================

VIEWS_DIR         := $(BLOCK)/views
VIEW_MODES        := func shift
VIEW_CORNERS      := ss tt ff
VIEW_ASYNC_INPUTS := core_rst_n presetn
VIEW_LEF          := $(FINAL_DIR)/$(TOP).lef
VIEW_NAMES        := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_LIBS         := $(foreach name,$(VIEW_NAMES),$(FINAL_DIR)/$(TOP)_$(name).lib)
VIEW_REPORTS      := $(foreach name,$(VIEW_NAMES),$(FINAL_REPORTS)/views_$(name).rpt)
VIEW_MODE_SDC     := $(foreach mode,$(VIEW_MODES),$(FINAL_DIR)/$(TOP).$(mode).sdc)
VIEW_SDC_FILES     = $(sort $(FUNC_SDC) $(SHIFT_SDC) $(wildcard $(dir $(FUNC_SDC))$(TOP).*.sdc))
VIEW_SDC_COPIES    = $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEW_SDC_FILES)))
VIEW_INPUTS        = $(call stamps,$(FLOW_COMMON) $(BACKEND_TCL) $(LAYOUT)/11_finish.odb)

export VIEW_ASYNC_INPUTS

# -----------------------------------------------------------------------------
# Run-time constraints
# -----------------------------------------------------------------------------

# Every mode without set_driving_cell, since the timing model would add the
# driver into every arc. The shift copy also leaves scan_en free: a port held
# by case analysis gets no arcs, and the other shift arcs are the same either
# way. The mode files source their neighbour, so all of them are copied.
$(VIEW_SDC_COPIES) &: $(call stamps,$(VIEW_SDC_FILES) $(FLOW_DIR)/views.mk)
	@mkdir -p $(VIEWS_DIR)
	@for file in $(VIEW_SDC_FILES); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$file > $(VIEWS_DIR)/$$(basename $$file); \
	done
	@sed -i '/^[[:space:]]*set_case_analysis 1 \[get_ports scan_en\]/d' $(VIEWS_DIR)/$(notdir $(SHIFT_SDC))
	@! grep -n set_driving_cell $(VIEW_SDC_COPIES)
	@! grep -n 'set_case_analysis.*scan_en' $(VIEWS_DIR)/$(notdir $(SHIFT_SDC))
	@grep -q 'set_case_analysis 0 \[get_ports scan_en\]' $(VIEWS_DIR)/$(notdir $(FUNC_SDC))

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

$(VIEW_LEF): $(VIEW_INPUTS) $(call stamps,$(FLOW_DIR)/views_lef.tcl)
	@mkdir -p $(FLOW_LOGS)
	@echo "views: abstract -> $(notdir $@)"
	@$(FLOW_PIN) $(PNR) $(FLOW_DIR)/views_lef.tcl > $(FLOW_LOGS)/views_lef.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOW_LOGS)/views_lef.log; exit 1; }

# -----------------------------------------------------------------------------
# Timing views and their comparison with the block
# -----------------------------------------------------------------------------

# $(1) mode, $(2) corner
define timing_view
$(FINAL_DIR)/$(TOP)_$(1)_$(2).lib: $$(VIEW_INPUTS) $$(call stamps,$(FLOW_DIR)/views_lib.tcl $(FLOW_DIR)/port_timing.tcl) \
  $$(VIEW_SDC_COPIES)
	@mkdir -p $(FLOW_LOGS)
	@echo "views: timing $(1) $(2) -> $$(notdir $$@)"
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) FLOW_SDC=$(VIEWS_DIR)/$(TOP).$(1).sdc \
	  $$(FLOW_PIN) $$(PNR) $(FLOW_DIR)/views_lib.tcl > $(FLOW_LOGS)/views_lib_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(FLOW_LOGS)/views_lib_$(1)_$(2).log; exit 1; }

$(VIEWS_DIR)/ports_$(1)_$(2).block.tsv: $$(VIEW_INPUTS) $$(VIEW_SDC_COPIES) \
  $$(call stamps,$(FLOW_DIR)/views_ports.tcl $(FLOW_DIR)/port_timing.tcl)
	@echo "views: block ports $(1) $(2) -> $$(notdir $$@)"
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) FLOW_SDC=$(VIEWS_DIR)/$(TOP).$(1).sdc \
	  $$(FLOW_PIN) $$(PNR) $(FLOW_DIR)/views_ports.tcl > $(FLOW_LOGS)/views_ports_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(FLOW_LOGS)/views_ports_$(1)_$(2).log; exit 1; }

$(FINAL_REPORTS)/views_$(1)_$(2).rpt: $$(call stamps,$(FINAL_DIR)/$(TOP)_$(1)_$(2).lib $(FINAL_DIR)/$(TOP).v \
  $(VIEWS_DIR)/ports_$(1)_$(2).block.tsv $(FLOW_DIR)/views_check_lib.tcl $(FLOW_DIR)/port_timing.tcl)
	@echo "views: compare $(1) $(2) -> $$(notdir $$@)"
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(FINAL_DIR)/$(TOP)_$(1)_$(2).lib \
	  VIEW_BLOCK_PORTS=$(VIEWS_DIR)/ports_$(1)_$(2).block.tsv \
	  $$(FLOW_PIN) sta -no_init -exit $(FLOW_DIR)/views_check_lib.tcl > $(FLOW_LOGS)/views_check_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(FLOW_LOGS)/views_check_$(1)_$(2).log; exit 1; }
	@test -f $$@ || { tail -n 30 $(FLOW_LOGS)/views_check_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# -----------------------------------------------------------------------------
# Constraints of each mode as the layout was timed
# -----------------------------------------------------------------------------

$(FINAL_DIR)/$(TOP).%.sdc: $(VIEW_INPUTS) $(call stamps,$(FLOW_DIR)/views_sdc.tcl $(VIEW_SDC_FILES))
	@echo "views: constraints $* -> $(notdir $@)"
	@FLOW_SDC=$(dir $(FUNC_SDC))$(TOP).$*.sdc VIEW_MODE=$* \
	  $(FLOW_PIN) $(PNR) $(FLOW_DIR)/views_sdc.tcl > $(FLOW_LOGS)/views_sdc_$*.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOW_LOGS)/views_sdc_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Read-back checks
# -----------------------------------------------------------------------------

# The finish stage writes the netlist that the shell of the timing check uses
$(FINAL_DIR)/$(TOP).v: $(LAYOUT)/11_finish.odb ;

$(FINAL_REPORTS)/views_lef.rpt: $(call stamps,$(VIEW_LEF) $(FLOW_DIR)/views_check_lef.tcl)
	@echo "views: check -> $(notdir $@)"
	@$(FLOW_PIN) openroad -no_init -exit $(FLOW_DIR)/views_check_lef.tcl > $(FLOW_LOGS)/views_check_lef.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOW_LOGS)/views_check_lef.log; exit 1; }

# One row a view. The table fails unless every view passes with no arc
# missing and none in the view only.
$(FINAL_REPORTS)/views_lib.rpt: $(VIEW_REPORTS)
	@{ printf '%-12s %-8s %8s %8s %8s %8s %8s %8s %8s  %s\n' view result arcs setup hold max min \
	    false missing "view only"; \
	  for name in $(VIEW_NAMES); do cat $(FINAL_REPORTS)/views_$$name.row; done; } > $@.new
	@awk 'NR > 1 { rows++; if ($$2 != "pass" || $$9 != 0 || $$10 != 0) bad++ } \
	  END { exit !(rows == $(words $(VIEW_NAMES)) && !bad) }' $@.new \
	  || { cat $@.new; rm -f $@ $@.new; echo "views: a timing view fails its comparison"; exit 1; }
	@mv -f $@.new $@

.PHONY: views views-compare views-trial
views-compare: $(FINAL_REPORTS)/views_lib.rpt

# The abstract alone, with its read-back, for the drop-in check
.PHONY: abstract
abstract: $(VIEW_LEF) $(FINAL_REPORTS)/views_lef.rpt

views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_MODE_SDC) $(FINAL_REPORTS)/views_lef.rpt $(FINAL_REPORTS)/views_lib.rpt
	@cat $(FINAL_REPORTS)/views_lef.rpt $(FINAL_REPORTS)/views_lib.rpt

# -----------------------------------------------------------------------------
# Trial of the comparison on bad views
# -----------------------------------------------------------------------------

# Each case copies one view with a single edit, and the comparison must fail
# on the copy with the given line in its report. A copy that passes, or a
# check that ends without a report, fails the trial.
VIEW_TRIAL_DIR := $(BLOCK)/views_trial
VIEW_BUILDER   := tests/cases/gen_bad_views.py

# $(1) case, $(2) view, $(3) edit for the builder, $(4) line of the report
define view_trial
	@mkdir -p $(VIEW_TRIAL_DIR)/$(1)
	@python3 $(VIEW_BUILDER) $(3) --view $(FINAL_DIR)/$(TOP)_$(2).lib --out $(VIEW_TRIAL_DIR)/$(1)/$(TOP)_$(2).lib
	@VIEW_MODE=$(firstword $(subst _, ,$(2))) VIEW_CORNER=$(lastword $(subst _, ,$(2))) \
	  VIEW_LIB=$(VIEW_TRIAL_DIR)/$(1)/$(TOP)_$(2).lib VIEW_BLOCK_PORTS=$(VIEWS_DIR)/ports_$(2).block.tsv \
	  VIEW_CHECK_DIR=$(VIEW_TRIAL_DIR)/$(1) \
	  $(FLOW_PIN) sta -no_init -exit $(FLOW_DIR)/views_check_lib.tcl > $(VIEW_TRIAL_DIR)/$(1)/check.log 2>&1 \
	  && { echo "views-trial: $(1) passed the comparison"; exit 1; } || true
	@grep -q '^result  *FAIL' $(VIEW_TRIAL_DIR)/$(1)/views_$(2).rpt \
	  && grep -qF '$(4)' $(VIEW_TRIAL_DIR)/$(1)/views_$(2).rpt \
	  || { echo "views-trial: $(1) did not fail with $(4)"; tail -n 30 $(VIEW_TRIAL_DIR)/$(1)/check.log; exit 1; }
	@printf '%-10s %-10s %s\n' $(1) $(2) "$$(grep -F '$(4)' $(VIEW_TRIAL_DIR)/$(1)/views_$(2).rpt | head -n 1 | sed 's/^ *//')"
endef

views-trial: $(VIEW_REPORTS)
	@rm -rf $(VIEW_TRIAL_DIR)
	$(call view_trial,false-func,func_ss,restore --model $(VIEWS_DIR)/$(TOP)_func_ss.lib --pin 'scan_out[0]' --group 1,in the view only: scan_out[0] core_clk max)
	$(call view_trial,false-shift,shift_ss,restore --model $(VIEWS_DIR)/$(TOP)_shift_ss.lib --pin mon_alarm --group 1,in the view only: mon_alarm core_clk max)
	$(call view_trial,removed-func,func_ss,remove --pin 'llr_data[5]' --group 1,missing in the view: llr_data[5] core_clk setup)
