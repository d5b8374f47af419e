# =============================================================================
# backend.mk
# Clock tree, routing and finishing stages of mim_top
# =============================================================================

FINAL_DIR     := $(BLOCK)/final
BACKEND_TCL   := $(FLOW_DIR)/backend.tcl
BACKEND_HOOKS  = $(wildcard $(FLOW_HOOKS)/pnr_cts_*.tcl $(FLOW_HOOKS)/pnr_route_*.tcl)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(eval $(call layout_stage,7_cts,cts,$(LAYOUT)/6_place.odb $(BACKEND_TCL) $(FLOW_SDC_FILES) $(BACKEND_HOOKS)))
# A layout that places its spare cells in the flow does so between the tree
# and global routing. The released layouts took theirs by an ECO.
FLOW_SPARES ?=
ifeq ($(FLOW_SPARES),1)
$(eval $(call layout_stage,7_spares,spares,$(LAYOUT)/7_cts.odb $(BACKEND_TCL)))
GROUTE_START := $(LAYOUT)/7_spares.odb
else
GROUTE_START := $(LAYOUT)/7_cts.odb
endif

$(eval $(call layout_stage,8_groute,groute,$(GROUTE_START) $(BACKEND_TCL) $(BACKEND_HOOKS)))
$(eval $(call layout_stage,9_droute,droute,$(LAYOUT)/8_groute.odb $(BACKEND_TCL) $(BACKEND_HOOKS)))
$(eval $(call layout_stage,9_scan_hold,scan_hold,$(LAYOUT)/9_droute.odb $(BACKEND_TCL) $(SHIFT_SDC)))
$(eval $(call layout_stage,10_eco,eco,$(LAYOUT)/9_scan_hold.odb $(BACKEND_TCL) $(BACKEND_HOOKS)))
$(eval $(call layout_stage,11_finish,finish,$(LAYOUT)/10_eco.odb $(BACKEND_TCL) $(FLOW_DIR)/gds.py))

# -----------------------------------------------------------------------------
# Final timing and the loop report
# -----------------------------------------------------------------------------

FINAL_REPORTS = $(BLOCK)/reports
FINAL_INPUTS  = $(call stamps,$(FLOW_COMMON) $(BACKEND_TCL) $(LAYOUT)/11_finish.odb $(FLOW_SDC_FILES))

# $(1) mode, $(2) its SDC
define final_timing
$(FINAL_REPORTS)/final_$(1)_timing.rpt: $$(FINAL_INPUTS) $$(call stamps,$(FLOW_DIR)/timing.tcl)
	@echo "layout: timing -> $(1)"
	@FLOW_SDC=$(2) $$(FLOW_PIN) $$(PNR) $(FLOW_DIR)/timing.tcl > $(FLOW_LOGS)/timing_$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(FLOW_LOGS)/timing_$(1).log; exit 1; }
endef

$(eval $(call final_timing,func,$(FUNC_SDC)))
$(eval $(call final_timing,shift,$(SHIFT_SDC)))

$(FINAL_REPORTS)/loops.rpt: $(FINAL_INPUTS) $(call stamps,$(FLOW_DIR)/loops.tcl)
	@echo "layout: loops -> loops.rpt"
	@FLOW_SDC=$(FUNC_SDC) $(FLOW_PIN) $(PNR) $(FLOW_DIR)/loops.tcl > $(FLOW_LOGS)/loops.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOW_LOGS)/loops.log; exit 1; }

.PHONY: final-timing loops backend signoff-timing
final-timing: $(FINAL_REPORTS)/final_func_timing.rpt $(FINAL_REPORTS)/final_shift_timing.rpt
loops:        $(FINAL_REPORTS)/loops.rpt
backend:      finish final-timing loops

signoff-timing: finish
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_OUT)/timing

# Router violations, wiring faults and final slack, each failing unless
# signoff/pending lists it
.PHONY: route-gate
route-gate: final-timing
	python3 scripts/route_gate.py --top $(TOP) --route $(FINAL_REPORTS)/eco_route.rpt \
	  --timing $(FINAL_REPORTS)/final_func_timing.rpt $(FINAL_REPORTS)/final_shift_timing.rpt \
	  --pending signoff/pending
