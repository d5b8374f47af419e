# =============================================================================
# checks.mk
# Project checks of the final mim_top layout
# =============================================================================

CHECKS_DIR    := $(BLOCK)/checks
FLOORPLAN_DEF := $(BLOCK)/layout/1_floorplan.def
FINAL_DB      := $(BLOCK)/layout/11_finish.odb
FINAL_DEF     := $(BLOCK)/final/$(TOP).def
FINAL_NETLIST := $(BLOCK)/final/$(TOP).v
FINAL_SPEF    := $(BLOCK)/final/$(TOP).spef
SHIFT_FINAL   := $(BLOCK)/scan_shift_final
OWN_CHECKS    := check-clocks check-clock-slew check-cells check-final scan-shift-final reset-x reset-x-netlist

# The final views are taken as they lie, like the placed database of the
# shift simulation, so that no check reruns a layout stage

# $(1) name, $(2) script, $(3) environment. Prints the script's report, or
# its result lines from the log, and the end of the log where it stopped
# before its last line.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).rpt
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORT=$(CHECKS_DIR)/$(1).rpt $(3) \
	  $(FLOW_PIN) $(PNR) scripts/$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	test -f $(CHECKS_DIR)/$(1).rpt \
	  || grep -E '^(PASS|FAIL|N/A) |^      |^check_' $(CHECKS_DIR)/$(1).log > $(CHECKS_DIR)/$(1).rpt; \
	cat $(CHECKS_DIR)/$(1).rpt; \
	grep -q '^check_' $(CHECKS_DIR)/$(1).rpt || tail -n 20 $(CHECKS_DIR)/$(1).log; \
	exit $$status
endef

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: check-clocks check-clock-slew check-cells check-final scan-shift-final own-checks clock-report

check-clocks:
	$(call run_check,clocks,check_clocks.tcl,CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(FUNC_SDC))

# The constraints limit clock-path slew, so every pin of both trees is read
# at SS, TT and FF in both modes, one corner a session
check-clock-slew:
	@status=0; \
	for corner in SS TT FF; do \
	  $(MAKE) --no-print-directory check-clock-slew-$$corner || status=1; \
	done; \
	exit $$status

check-clock-slew-%:
	$(call run_check,slew_$*,check_clock_slew.tcl,CHECK_CORNER=$* CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
	  CHECK_FUNC_SDC=$(FUNC_SDC) CHECK_SHIFT_SDC=$(SHIFT_SDC))

# Tree depth and insertion delay of both clocks for the hand-off, one
# corner a session
clock-report:
	@status=0; \
	for corner in SS TT FF; do \
	  $(MAKE) --no-print-directory clock-report-$$corner || status=1; \
	done; \
	exit $$status

clock-report-%:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock_insertion_$*.rpt
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORT=$(CHECKS_DIR)/clock_insertion_$*.rpt CHECK_CORNER=$* \
	  CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(FUNC_SDC) \
	  $(FLOW_PIN) $(PNR) scripts/clock_insertion.tcl > $(CHECKS_DIR)/clock_insertion_$*.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/clock_insertion_$*.rpt 2>/dev/null; \
	grep -q '^clock_insertion: ' $(CHECKS_DIR)/clock_insertion_$*.rpt 2>/dev/null \
	  || { tail -n 20 $(CHECKS_DIR)/clock_insertion_$*.log; status=1; }; \
	grep -q '^clock_insertion: $* pass' $(CHECKS_DIR)/clock_insertion_$*.rpt 2>/dev/null || status=1; \
	exit $$status

check-cells:
	$(call run_check,cells,check_cells.tcl,CHECK_NETLIST=$(FINAL_NETLIST) \
	  CHECK_FLOORPLAN=$(FLOORPLAN_DEF) CHECK_SYNTH=$(NETLIST))

check-final:
	$(call run_check,final,check_floorplan.tcl,CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(NETLIST) \
	  CHECK_CHAINS=$(SCAN_SHIFT_CHAINS))

# The shift simulation of the placed netlist, on the finished database
scan-shift-final:
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DIR=$(SHIFT_FINAL) SCAN_SHIFT_DB=$(FINAL_DB)

# Every check runs, and the target fails if any one did. The reset run
# writes beside the other checks.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check RESET_X_DIR=$(CHECKS_DIR)/reset_x || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"
