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

SYNTH     = gatesyn
PNR       = laypnr -exit -no_splash -threads $(THREADS)
SIM       = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_BUILD = poppy verilate --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS)
EQCHECK   = eqcheck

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
SYNTH_SETTINGS = top=$(TOP) lanes=$(LANES) platform=$(PLATFORM_DIR) $(if $(SYNTH_FIGURES),figures=$(SYNTH_FIGURES))

# Mapping figures of synthesis, where a grade sets its own
SYNTH_FIGURES ?=
export SYNTH_FIGURES

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST).sha256: content-check
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

# $(1) synthesis folder, $(2) RTL files
define synth_job
	@mkdir -p $(1)
	rm -f $(1)/$(TOP).v
	SYNTH_DIR=$(1) $(SYNTH) tools/synth.tcl $(2) > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(1)/synth.log || true
	@cat $(1)/vt_share.txt
endef

$(SYNTH_NETLIST): $(SYNTH_NETLIST).sha256
	$(call synth_job,$(SYNTH_DIR),$(RTL_FILES))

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
# $(1) job folder, $(2) final netlist, $(3) synthesis folder, $(4) RTL files.
# EQUIV_RENAME, where a metal change has put spare registers to use, lists
# each with the RTL register it holds, and the job's copy of the netlist
# gives it the synthesized register's name, so that the two pair by name.
EQUIV_RENAME ?=

define equiv_final_job
	test -f $(2)
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP) $$(sed 's/^/--lib /' $(3)/liberty.txt) --remove-port scan_out \
	  -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 \
	  || { tail -n 20 $(1)/ref.log; exit 1; }
	python3 scripts/strip_ports.py --top $(TOP) --port scan_out \
	  $(if $(EQUIV_RENAME),--rename $(EQUIV_RENAME) --synth $(3)/$(TOP).v) $(2) $(1)/in/$(TOP).v
	cp -r $(3)/stages $(1)/in/stages
	{ cat tools/equiv.yaml; printf 'liberty_files: [%s]\n' \
	  "$$(sed "s/.*/'&'/" $(3)/liberty.txt | paste -sd, -)"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -n 20 run.log; exit 1; }
	@grep -h 'Verdict' $(1)/run.log
endef

# $(call synth_reference,OUT,LIBERTY_LIST,BOXED_MODULES,RTL_FILES) writes the
# flat word-level reference of the RTL with the named modules as black
# boxes, as the equivalence check reads it. Two revisions whose references
# are the same file agree in every module but the boxed ones. The checker
# takes only a netlist as its second design, so two references are
# compared as files.
synth_reference = $(SYNTH) ref --top $(TOP) $$(sed 's/^/--lib /' $(2)) $(addprefix --blackbox ,$(3)) \
  -o $(1) $(4) > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }

EQUIV_FINAL_DIR := $(BLOCK)/equiv_final
FINAL_NETLIST   := $(BLOCK)/final/$(TOP).v

.PHONY: equiv-final
equiv-final: $(SYNTH_NETLIST)
	$(call equiv_final_job,$(EQUIV_FINAL_DIR),$(FINAL_NETLIST),$(SYNTH_DIR),$(RTL_FILES))

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

-include tools/sim.mk
