# =============================================================================
# flow.mk
# Layout stages of mim_top
# =============================================================================

FLOW_DIR    := flow
LAYOUT      := $(BLOCK)/layout
FLOW_LOGS   := $(BLOCK)/logs
FLOW_STAMPS := $(BLOCK)/stamps

NETLIST    ?= $(SYNTH_NETLIST)
FLOW_SDC   ?= $(FUNC_SDC)
FLOW_HOOKS ?= tools/hooks

# CPU list for taskset, such as 0-7, to pin a run to its cores
FLOW_CPUS  ?=
FLOW_PIN   := $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))

export NETLIST FLOW_SDC FLOW_HOOKS

# The mode file sources the shared one, so both count as inputs
FLOW_SDC_FILES = $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))$(TOP).*.sdc))

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp is rewritten only when the file's content changes, so a stage
# reruns when an input's content changes, never for a new date alone
$(FLOW_STAMPS)/%.sha: % flow-always
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: flow-always
flow-always:

stamps = $(patsubst %,$(FLOW_STAMPS)/%.sha,$(1))

FLOW_COMMON := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# $(1) script, $(2) stage database
define run_stage
	@mkdir -p $(LAYOUT) $(FLOW_LOGS)
	@echo "layout: $(1) -> $(2)"
	@$(FLOW_PIN) $(PNR) $(FLOW_DIR)/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 \
	  || { rm -f $(LAYOUT)/$(2).odb; tail -n 30 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

# $(1) stage database, $(2) script, $(3) inputs besides the script and the
# shared settings
define layout_stage
$(LAYOUT)/$(1).odb: $$(call stamps,$(FLOW_DIR)/$(2).tcl $(FLOW_COMMON) $(3))
	$$(call run_stage,$(2),$(1))

.PHONY: $(2)
$(2): $(LAYOUT)/$(1).odb
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(NETLIST) $(FLOW_SDC_FILES)))
$(eval $(call layout_stage,2_reserve,reserve,$(LAYOUT)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,pdn,$(LAYOUT)/2_reserve.odb))
# A layout that takes its pins from a table names the table here
FLOW_PIN_TABLE ?=
$(eval $(call layout_stage,4_pins,pins,$(LAYOUT)/3_pdn.odb $(FLOW_PIN_TABLE)))
$(eval $(call layout_stage,5_scan,scan,$(LAYOUT)/4_pins.odb))
$(eval $(call layout_stage,6_place,place,$(LAYOUT)/5_scan.odb $(FLOW_DIR)/stitch.tcl $(FLOW_SDC_FILES) \
  $(wildcard $(FLOW_HOOKS)/pnr_place_*.tcl)))

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

$(BLOCK)/reports/place.png: $(call stamps,$(FLOW_DIR)/picture.tcl $(LAYOUT)/6_place.odb)
	@mkdir -p $(@D)
	PICTURE_DEF=$(LAYOUT)/6_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

$(BLOCK)/reports/ir.rpt: $(call stamps,$(FLOW_DIR)/ir.tcl $(FLOW_COMMON) $(LAYOUT)/6_place.odb)
	$(call run_stage,ir,ir)

.PHONY: picture ir check-floorplan
picture: $(BLOCK)/reports/place.png
ir:      $(BLOCK)/reports/ir.rpt

check-floorplan: $(LAYOUT)/6_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(LAYOUT)/6_place.def CHECK_NETLIST=$(NETLIST) \
	  CHECK_CHAINS=$(BLOCK)/scan/chains.txt openroad -no_init -exit $(CHECK_SCRIPTS)/check_floorplan.tcl
