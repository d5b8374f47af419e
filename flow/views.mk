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
$(FINAL_DIR)/$(TOP)_$(1)_$(2).lib: $$(VIEW_INPUTS) $$(call stamps,$(FLOW_DIR)/views_lib.tcl) $$(VIEW_SDC_COPIES)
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

$(FINAL_REPORTS)/views_lib.rpt: $(VIEW_REPORTS)
	@{ printf '%-12s %-8s %8s %8s %8s %8s %8s %8s  %s\n' view result arcs setup hold max min \
	    missing "view only"; \
	  for name in $(VIEW_NAMES); do cat $(FINAL_REPORTS)/views_$$name.row; done; } > $@

.PHONY: views views-compare
views-compare: $(FINAL_REPORTS)/views_lib.rpt

views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_MODE_SDC) $(FINAL_REPORTS)/views_lef.rpt $(FINAL_REPORTS)/views_lib.rpt
	@cat $(FINAL_REPORTS)/views_lef.rpt $(FINAL_REPORTS)/views_lib.rpt
