# =============================================================================
# views.mk
# Hand-off views of mim_top
# =============================================================================

VIEWS_DIR      := $(BLOCK)/views
VIEW_LEF       := $(FINAL_DIR)/$(TOP).lef
VIEW_LIBS      := $(foreach corner,ss tt ff,$(FINAL_DIR)/$(TOP)_$(corner).lib)
VIEW_SDC_FILES  = $(sort $(FUNC_SDC) $(wildcard $(dir $(FUNC_SDC))$(TOP).*.sdc))
VIEW_SDC        = $(VIEWS_DIR)/$(notdir $(FUNC_SDC))
VIEW_INPUTS     = $(call stamps,$(FLOW_COMMON) $(BACKEND_TCL) $(LAYOUT)/11_finish.odb)

# -----------------------------------------------------------------------------
# Run-time constraints
# -----------------------------------------------------------------------------

# The functional constraints without set_driving_cell, since the timing model
# would add the driver into every arc. The mode file sources its neighbours,
# so all of them are copied.
$(VIEW_SDC): $(call stamps,$(VIEW_SDC_FILES))
	@mkdir -p $(VIEWS_DIR)
	@for file in $(VIEW_SDC_FILES); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$file > $(VIEWS_DIR)/$$(basename $$file); \
	done
	@! grep -n set_driving_cell $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEW_SDC_FILES)))

# -----------------------------------------------------------------------------
# Abstract and timing views
# -----------------------------------------------------------------------------

$(VIEW_LEF): $(VIEW_INPUTS) $(call stamps,$(FLOW_DIR)/views_lef.tcl)
	@mkdir -p $(FLOW_LOGS)
	@echo "views: abstract -> $(notdir $@)"
	@$(FLOW_PIN) $(PNR) $(FLOW_DIR)/views_lef.tcl > $(FLOW_LOGS)/views_lef.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOW_LOGS)/views_lef.log; exit 1; }

# $(1) view suffix, $(2) corner of the libraries
define timing_view
$(FINAL_DIR)/$(TOP)_$(1).lib: $$(VIEW_INPUTS) $$(call stamps,$(FLOW_DIR)/views_lib.tcl) $$(VIEW_SDC)
	@mkdir -p $(FLOW_LOGS)
	@echo "views: timing $(2) -> $(TOP)_$(1).lib"
	@VIEW_CORNER=$(2) FLOW_SDC=$$(VIEW_SDC) $$(FLOW_PIN) $$(PNR) $(FLOW_DIR)/views_lib.tcl \
	  > $(FLOW_LOGS)/views_lib_$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(FLOW_LOGS)/views_lib_$(1).log; exit 1; }
endef

$(eval $(call timing_view,ss,SS))
$(eval $(call timing_view,tt,TT))
$(eval $(call timing_view,ff,FF))

# -----------------------------------------------------------------------------
# Read-back checks
# -----------------------------------------------------------------------------

# The finish stage writes the netlist that the shell of the timing check uses
$(FINAL_DIR)/$(TOP).v: $(LAYOUT)/11_finish.odb ;

$(FINAL_REPORTS)/views_lef.rpt: $(call stamps,$(VIEW_LEF) $(FLOW_DIR)/views_check_lef.tcl)
	@echo "views: check -> $(notdir $@)"
	@openroad -no_init -exit $(FLOW_DIR)/views_check_lef.tcl > $(FLOW_LOGS)/views_check_lef.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOW_LOGS)/views_check_lef.log; exit 1; }

$(FINAL_REPORTS)/views_lib.rpt: $(call stamps,$(VIEW_LIBS) $(FINAL_DIR)/$(TOP).v $(FLOW_DIR)/views_check_lib.tcl)
	@echo "views: check -> $(notdir $@)"
	@sta -no_init -exit $(FLOW_DIR)/views_check_lib.tcl > $(FLOW_LOGS)/views_check_lib.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOW_LOGS)/views_check_lib.log; exit 1; }

.PHONY: views
views: $(VIEW_LEF) $(VIEW_LIBS) $(FINAL_REPORTS)/views_lef.rpt $(FINAL_REPORTS)/views_lib.rpt
	@cat $(FINAL_REPORTS)/views_lef.rpt $(FINAL_REPORTS)/views_lib.rpt
