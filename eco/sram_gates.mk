# =============================================================================
# sram_gates.mk
# Revision 1.4 SRAM clock gates as an ECO on the routed 1.3 database
# =============================================================================

GATES_NAME      := $(TOP)-eco4
GATES_BLOCK     := $(BUILD)/$(GATES_NAME)
GATES_SRC       := $(GATES_BLOCK)/src
GATES_PATCHES   := $(METAL_PATCHES) $(sort $(wildcard eco/rev-1.4-*.patch))
GATES_RTL_FILES := $(addprefix $(GATES_SRC)/,$(RTL_FILES))
GATES_DESIGN    := $(GATES_BLOCK)/design.json
GATES_FINAL_DB  := $(GATES_BLOCK)/layout/11_finish.odb
GATES_CONFIG    := signoff/$(GATES_NAME).toml

# Revision 1.4 keeps the ID of 1.3, since no register changes
GATES_ID        := $(METAL_ID)

# The 1.4 block is built from the 1.0 block's make only
ifeq ($(BLOCK),$(BUILD)/$(TOP))

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The frozen sources are copied, and the 1.1, 1.3 and 1.4 patches are
# applied to the copy in that order
$(GATES_BLOCK)/src.sha256: content-check
	$(call content_stamp,$@,$(ECO_COPIED) $(GATES_PATCHES),$(GATES_SRC) $(GATES_PATCHES))

$(GATES_DESIGN): $(GATES_BLOCK)/src.sha256 scripts/eco_design.py
	rm -rf $(GATES_SRC)
	mkdir -p $(GATES_SRC)
	cp --parents $(ECO_COPIED) $(GATES_SRC)/
	for patch in $(GATES_PATCHES); do \
	  patch -d $(GATES_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	! find $(GATES_SRC) -name '*.rej' | grep .
	python3 scripts/eco_design.py --design $(GATES_SRC)/design.json --prefix $(GATES_SRC) --out $@

.PHONY: gates-src gates-synth
gates-src: $(GATES_DESIGN)

GATES_MAKE = $(MAKE) --no-print-directory BLOCK=$(GATES_BLOCK) RTL_FILES='$(GATES_RTL_FILES)' \
  RESET_X_ARGS=+id_value=$(GATES_ID) -o $(GATES_FINAL_DB)

# The 1.4 RTL is synthesized as the reference of the equivalence proof
# only. The layout adds its gates by hand.
gates-synth: $(GATES_DESIGN)
	$(GATES_MAKE) synth

# -----------------------------------------------------------------------------
# Stages on the routed 1.3 database
# -----------------------------------------------------------------------------

# $(1) script, $(2) stage database
define gates_stage
	@mkdir -p $(GATES_BLOCK)/layout $(GATES_BLOCK)/logs
	@echo "eco: $(1) -> $(2)"
	@BLOCK=$(GATES_BLOCK) ECO_START=$(METAL_FINAL_DB) \
	  $(FLOW_PIN) $(PNR) eco/$(1).tcl > $(GATES_BLOCK)/logs/$(2).log 2>&1 \
	  || { rm -f $(GATES_BLOCK)/layout/$(2).odb; tail -n 30 $(GATES_BLOCK)/logs/$(2).log; exit 1; }
endef

# The change keeps the 1.0 floorplan and M7 reservation, which the cell and
# abstract checks read, and the chains of 1.3, since the gates are no scan
# cells
$(GATES_BLOCK)/layout/17_sram_gates.odb: $(ECO_COMMON) $(call stamps,eco/sram_gates.tcl eco/sram_clock_table.tcl \
  $(METAL_FINAL_DB) $(FLOW_SDC_FILES))
	$(call gates_stage,sram_gates,17_sram_gates)
	@mkdir -p $(GATES_BLOCK)/reports $(GATES_BLOCK)/scan
	cp $(LAYOUT)/1_floorplan.def $(GATES_BLOCK)/layout/1_floorplan.def
	cp $(FINAL_REPORTS)/reserve.rpt $(GATES_BLOCK)/reports/reserve.rpt
	cp $(METAL_BLOCK)/scan/chains.txt $(GATES_BLOCK)/scan/chains.txt

$(GATES_BLOCK)/layout/18_sram_hold.odb: $(ECO_COMMON) $(call stamps,eco/sram_hold.tcl \
  $(GATES_BLOCK)/layout/17_sram_gates.odb)
	$(call gates_stage,sram_hold,18_sram_hold)

# The spare list of 1.3 stands, since 1.4 uses no spare
$(GATES_FINAL_DB): $(ECO_COMMON) $(call stamps,eco/sram_gates_finish.tcl $(GATES_BLOCK)/layout/18_sram_hold.odb \
  $(FLOW_DIR)/gds.py)
	$(call gates_stage,sram_gates_finish,11_finish)
	cp $(METAL_BLOCK)/final/$(SPARE_LIST) $(GATES_BLOCK)/final/$(SPARE_LIST)

# Arrival and slew at every SRAM clock pin and gate, against 1.3
$(GATES_BLOCK)/reports/sram_clock.rpt: $(ECO_COMMON) $(call stamps,eco/sram_gates_report.tcl eco/sram_clock_table.tcl \
  $(GATES_FINAL_DB))
	$(call gates_stage,sram_gates_report,sram_gates_report)

.PHONY: gates-layout gates-timing gates-route-gate gates-equiv
gates-layout: $(GATES_FINAL_DB)

gates-timing: gates-layout $(GATES_BLOCK)/reports/sram_clock.rpt
	$(GATES_MAKE) final-timing loops

gates-route-gate: gates-timing
	$(GATES_MAKE) route-gate

# The final netlist against the patched 1.4 RTL and its synthesis. The
# used spare register of 1.3 takes the name of the RTL register it holds,
# as in the 1.3 proof.
gates-equiv: gates-layout gates-synth
	$(GATES_MAKE) equiv-final EQUIV_RENAME=$(METAL_BLOCK)/reports/metal_registers.txt

# -----------------------------------------------------------------------------
# Own checks, views and sign-off of revision 1.4
# -----------------------------------------------------------------------------

.PHONY: gates-check gates-scan-shift gates-reset-x gates-own-checks gates-views gates-bump-sources-check
# The gates, buffers and hold cells of 1.4 are new beside the spares
GATES_CELLS := $(GATES_BLOCK)/reports/eco_cells.txt

gates-check: gates-layout
	$(GATES_MAKE) check-spares CHECK_LATER_CELLS=$(GATES_CELLS)

gates-scan-shift: gates-layout
	$(GATES_MAKE) scan-shift-final

gates-reset-x: gates-scan-shift
	$(GATES_MAKE) reset-x-netlist

gates-own-checks: gates-layout gates-synth
	status=0; \
	$(GATES_MAKE) own-checks OWN_CHECKS='$(OWN_CHECKS) check-spares' CHECK_LATER_CELLS=$(GATES_CELLS) || status=1; \
	$(MAKE) --no-print-directory gates-sram-clock-netlists || status=1; \
	exit $$status

gates-views: gates-layout
	$(GATES_MAKE) views

# The change leaves the grid as it was, so the committed feed points hold
gates-bump-sources-check: gates-layout
	$(GATES_MAKE) bump-sources-check

.PHONY: gates-signoff gates-handoff handoff handoff-1.3
gates-signoff: gates-views gates-route-gate gates-equiv gates-bump-sources-check gates-src
	status=0; \
	signoff run $(GATES_CONFIG) --out $(SIGNOFF_OUT)/$(GATES_NAME) || status=1; \
	$(MAKE) gates-own-checks || status=1; \
	exit $$status

# The hand-off set of revision 1.4 carries the spare list of 1.3 beside the
# views. Its manifest names release 1.4.1, the 1.4 macro with the tests that
# followed it. The 1.3 set stays available from its own block.
gates-handoff: gates-views
	$(GATES_MAKE) block-handoff HANDOFF_REVISION=1.4.1 HANDOFF_RUN=release-1.4.1 \
	  HANDOFF_EXTRA=$(GATES_BLOCK)/final/$(SPARE_LIST)

handoff: gates-handoff

handoff-1.3: metal-handoff

# -----------------------------------------------------------------------------
# Function checks of revision 1.4
# -----------------------------------------------------------------------------

.PHONY: gates-signoff-function gates-mutants-sram
gates-signoff-function: $(GATES_DESIGN)
	signoff run $(GATES_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(GATES_NAME)-function

# A draw of mutants in the histogram SRAM wrapper and the clock gate
# wrapper, where the revision 1.4 logic lies, scored under the same bars
gates-mutants-sram: $(GATES_DESIGN)
	signoff run signoff/$(GATES_NAME)-sram.toml --only lock,mutants --out $(SIGNOFF_OUT)/$(GATES_NAME)-sram

# -----------------------------------------------------------------------------
# SRAM port clock check of revision 1.4
# -----------------------------------------------------------------------------

# The wrapper testbench holds the unchanged bench and counts the edges at
# every histogram register file's rclk and wclk. Each run must end in the
# wrapper's pass line after the bench's own.
GATES_CLOCK_DIR   := $(GATES_BLOCK)/sram_clock
GATES_CLOCK_TOP   := mim_sram_clock_tb
GATES_CLOCK_BENCH := $(GATES_SRC)/tb/mim_top_tb.sv $(GATES_SRC)/tb/mim_sram_clock_tb.sv
GATES_CLOCK_TOOL  := python3 scripts/sram_clock/sram_clock.py
GATES_CLOCK_CASES := tests/cases/hist_sram_cases.txt
GATES_CLOCK_SEED  ?= 1
GATES_CLOCK_TESTS ?= workload hist_repeat hist_ctrl

# $(1) folder, $(2) histogram SRAM wrapper in place of the 1.4 one
define gates_clock_rtl_list
	@mkdir -p $(1)
	@printf '%s\n' $(patsubst $(GATES_SRC)/rtl/mim_hist_sram.v,$(2),$(GATES_RTL_FILES)) $(SRAM_MODELS) \
	  $(ICG_MODEL) $(GATES_CLOCK_BENCH) > $(1)/files.f
endef

# $(1) target name, $(2) start time
gates_clock_time = awk -v start=$(2) -v end=$$(date +%s.%N) 'BEGIN { printf "$(1): %.1f s\n", end - start }'

.PHONY: gates-sram-clock gates-sram-clock-cases gates-sram-clock-synth gates-sram-clock-final \
  gates-sram-clock-netlists

# Every bench run of the 1.4 design on its RTL
gates-sram-clock: $(GATES_DESIGN)
	$(call gates_clock_rtl_list,$(GATES_CLOCK_DIR)/rtl,$(GATES_SRC)/rtl/mim_hist_sram.v)
	@start=$$(date +%s.%N); status=0; \
	$(GATES_CLOCK_TOOL) runs --design $(GATES_DESIGN) > $(GATES_CLOCK_DIR)/rtl/runs.txt || exit 1; \
	while IFS='	' read -r test plusargs <&3; do \
	  log=$(GATES_CLOCK_DIR)/rtl/$$test.log; \
	  $(call sim_rtl_run,$(GATES_CLOCK_DIR)/rtl/files.f,$(GATES_CLOCK_TOP),$(GATES_CLOCK_SEED),$$plusargs,$$log) < /dev/null; \
	  run_status=$$?; \
	  $(GATES_CLOCK_TOOL) judge --log $$log --name "rtl $$test" --status $$run_status || status=1; \
	done 3< $(GATES_CLOCK_DIR)/rtl/runs.txt; \
	$(call gates_clock_time,$@,$$start); \
	exit $$status

# Each bad copy of the wrapper in the table must fail its runs with the
# table's first error, after the good RTL has passed
gates-sram-clock-cases: gates-sram-clock
	@start=$$(date +%s.%N); status=0; count=0; \
	while IFS='|' read -r copy test first absent verdict <&3; do \
	  copy=$$(echo $$copy); test=$$(echo $$test); first=$$(echo $$first); \
	  absent=$$(echo $$absent); verdict=$$(echo $$verdict); \
	  case "$$copy" in ''|'#'*) continue ;; esac; \
	  folder=$(GATES_CLOCK_DIR)/cases/$${copy%.v}; \
	  mkdir -p $$folder; \
	  printf '%s\n' $(filter-out $(GATES_SRC)/rtl/mim_hist_sram.v,$(GATES_RTL_FILES)) tests/cases/$$copy \
	    $(SRAM_MODELS) $(ICG_MODEL) $(GATES_CLOCK_BENCH) > $$folder/files.f; \
	  plusargs=$$($(GATES_CLOCK_TOOL) runs --design $(GATES_DESIGN) --only $$test | cut -f 2); \
	  if [ -z "$$plusargs" ] || [ ! -f tests/cases/$$copy ]; then \
	    echo "FAIL  $$copy $$test: no such copy or run"; status=1; continue; \
	  fi; \
	  log=$$folder/$$test.log; \
	  $(call sim_rtl_run,$$folder/files.f,$(GATES_CLOCK_TOP),$(GATES_CLOCK_SEED),$$plusargs,$$log) < /dev/null; \
	  run_status=$$?; \
	  $(GATES_CLOCK_TOOL) judge --log $$log --name "$${copy%.v} $$test" --status $$run_status \
	    $${first:+--first "$$first"} $${absent:+--absent "$$absent"} $${verdict:+--verdict "$$verdict"} || status=1; \
	  count=$$((count + 1)); \
	done 3< $(GATES_CLOCK_CASES); \
	[ $$count -gt 0 ] || { echo "FAIL  no case in $(GATES_CLOCK_CASES)"; status=1; }; \
	$(call gates_clock_time,$@,$$start); \
	exit $$status

# The netlists are taken as they lie, since a prerequisite would rerun the
# layout. The binary is built once and its runs go side by side.
# $(1) name, $(2) netlist
define gates_clock_netlist
	test -f $(2)
	@mkdir -p $(GATES_CLOCK_DIR)/$(1)
	python3 scripts/scan_shift/cell_models.py --netlist $(2) --kit $(CELL_VERILOG_DIR) --local $(ICG_MODEL) \
	  --out $(GATES_CLOCK_DIR)/$(1)/cells.v
	@printf '%s\n' $(GATES_CLOCK_DIR)/$(1)/cells.v $(ICG_MODEL) $(SRAM_MODELS) $(2) $(GATES_CLOCK_BENCH) \
	  > $(GATES_CLOCK_DIR)/$(1)/files.f
	$(GATES_CLOCK_TOOL) runs --design $(GATES_DESIGN) --only '$(GATES_CLOCK_TESTS)' > $(GATES_CLOCK_DIR)/$(1)/runs.txt
	@start=$$(date +%s.%N); status=0; \
	rm -rf $(GATES_CLOCK_DIR)/$(1)/obj $(GATES_CLOCK_DIR)/$(1)/*.status; \
	$(call sim_binary_build,$(GATES_CLOCK_DIR)/$(1)/files.f,$(GATES_CLOCK_TOP),MIM_NETLIST,$(GATES_CLOCK_DIR)/$(1)/obj) \
	  || { tail -n 20 $(GATES_CLOCK_DIR)/$(1)/obj.log; exit 1; }; \
	$(call gates_clock_time,$(1) build,$$start); \
	while IFS='	' read -r test plusargs <&3; do \
	  log=$(GATES_CLOCK_DIR)/$(1)/$$test.log; \
	  { $(call sim_binary_run,$(GATES_CLOCK_DIR)/$(1)/obj/$(GATES_CLOCK_TOP),$(GATES_CLOCK_SEED),$$plusargs,$$log) \
	    < /dev/null; echo $$? > $$log.status; } & \
	done 3< $(GATES_CLOCK_DIR)/$(1)/runs.txt; \
	wait; \
	while IFS='	' read -r test plusargs <&3; do \
	  log=$(GATES_CLOCK_DIR)/$(1)/$$test.log; \
	  $(GATES_CLOCK_TOOL) judge --log $$log --name "$(1) $$test seed $(GATES_CLOCK_SEED)" \
	    --status "$$(cat $$log.status 2>/dev/null || echo 1)" || status=1; \
	done 3< $(GATES_CLOCK_DIR)/$(1)/runs.txt; \
	$(call gates_clock_time,gates-sram-clock-$(1),$$start); \
	exit $$status
endef

gates-sram-clock-synth: $(GATES_DESIGN)
	$(call gates_clock_netlist,synth,$(GATES_BLOCK)/synth/$(TOP).v)

gates-sram-clock-final: $(GATES_DESIGN)
	$(call gates_clock_netlist,final,$(GATES_BLOCK)/final/$(TOP).v)

gates-sram-clock-netlists:
	status=0; \
	$(MAKE) --no-print-directory gates-sram-clock-synth || status=1; \
	$(MAKE) --no-print-directory gates-sram-clock-final || status=1; \
	exit $$status

endif
