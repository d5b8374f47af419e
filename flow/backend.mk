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
$(eval $(call layout_stage,8_groute,groute,$(LAYOUT)/7_cts.odb $(BACKEND_TCL) $(BACKEND_HOOKS)))
$(eval $(call layout_stage,9_droute,droute,$(LAYOUT)/8_groute.odb $(BACKEND_TCL) $(BACKEND_HOOKS)))
