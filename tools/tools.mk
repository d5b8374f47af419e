# =============================================================================
# tools.mk
# Tool commands, synthesis and equivalence
# =============================================================================

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR     := $(BLOCK)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC      := constraints/$(TOP).func.sdc
SHIFT_SDC     := constraints/$(TOP).shift.sdc
LANES         ?= 16
SIM_THREADS   ?= 4

export FLOW_HOME PLATFORM_DIR SYNTH_DIR SYNTH_NETLIST FUNC_SDC SHIFT_SDC LANES

# -----------------------------------------------------------------------------
# Tool commands
# -----------------------------------------------------------------------------

SYNTH   = gatesyn
PNR     = laypnr -exit -no_splash -threads $(THREADS)
SIM     = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
EQCHECK = eqcheck

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the
# sha256 of FILES or the SETTINGS text changes. A target that depends on the
# stamp is then rebuilt on a change of content, never on a new date alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' '$(strip $(3))'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

.PHONY: content-check
content-check:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.v))
endif

SYNTH_INPUTS   = $(RTL_FILES) tools/synth.tcl $(sort $(FUNC_SDC) $(wildcard constraints/*.sdc))
SYNTH_SETTINGS = top=$(TOP) lanes=$(LANES) platform=$(PLATFORM_DIR)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST).sha256: content-check
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_NETLIST).sha256
	@mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH) tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/vt_share.txt

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# eqcheck refuses inputs reached through the build link and inputs in its
# working folder, so the job runs in the real folder with a copy one below
EQUIV_DIR := $(BLOCK)/equiv

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_NETLIST) $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ cat tools/equiv.yaml; printf 'liberty_files: [%s]\n' \
	  "$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, -)"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -n 20 run.log; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR)/run.log

# The final netlist carries the scan chains, so its scan outputs are taken
# off both sides and the functional mode is compared. It is judged as the
# layout left it: a prerequisite would rerun the layout stages.
EQUIV_FINAL_DIR := $(BLOCK)/equiv_final
FINAL_NETLIST   := $(BLOCK)/final/$(TOP).v

.PHONY: equiv-final
equiv-final: $(SYNTH_NETLIST)
	test -f $(FINAL_NETLIST)
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	$(SYNTH) ref --top $(TOP) $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) --remove-port scan_out \
	  -o $(EQUIV_FINAL_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_FINAL_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_FINAL_DIR)/ref.log; exit 1; }
	python3 scripts/strip_ports.py --top $(TOP) --port scan_out $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR)/in/stages
	{ cat tools/equiv.yaml; printf 'liberty_files: [%s]\n' \
	  "$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, -)"; } > $(EQUIV_FINAL_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_FINAL_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -n 20 run.log; exit 1; }
	@grep -h 'Verdict' $(EQUIV_FINAL_DIR)/run.log

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

-include tools/sim.mk
