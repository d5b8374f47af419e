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

# A layout with scripts and settings of its own runs its copy of the checks
CHECK_SCRIPTS ?= scripts

# The final views are taken as they lie, like the placed database of the
# shift simulation, so that no check reruns a layout stage

# $(1) name, $(2) script, $(3) environment. Prints the script's report, or
# its result lines from the log, and the end of the log where it stopped
# before its last line.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).rpt
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORT=$(CHECKS_DIR)/$(1).rpt $(3) \
	  $(FLOW_PIN) $(PNR) $(CHECK_SCRIPTS)/$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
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
	  $(FLOW_PIN) $(PNR) $(CHECK_SCRIPTS)/clock_insertion.tcl > $(CHECKS_DIR)/clock_insertion_$*.log 2>&1; status=$$?; \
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

# -----------------------------------------------------------------------------
# Drop-in check of revision 2.0
# -----------------------------------------------------------------------------

# Revision 2.0 must keep the outline, signal pins, supply pins and M9 straps
# of release 1.4. Its abstract and final DEF are taken as they lie, so the
# check fails until the grade's layout has been finished.
DROPIN_CHECK     := python3 scripts/check_dropin.py
DROPIN_REFERENCE := $(BUILD)/$(TOP)-eco4/final/$(TOP)
DROPIN_CANDIDATE := $(BUILD)/$(TOP)-1500/final/$(TOP)
DROPIN_REPORT    := $(BUILD)/$(TOP)-1500/checks/dropin.rpt
DROPIN_BAD_DIR   := $(BUILD)/checks/dropin_bad
DROPIN_MOVER     := tests/cases/gen_moved_pin.py

# The bad copy moves apb_paddr[3] by three M4 tracks along the west edge,
# past apb_paddr[4]
DROPIN_BAD_MOVE  := --pin 'apb_paddr[3]' --along y --tracks 3
DROPIN_BAD_FIRST := DIFF def.place apb_paddr[3] reference W ( 42 148524 ) N candidate W ( 42 148668 ) N

# $(1) candidate views without their suffix, $(2) report
dropin_check = $(FLOW_PIN) $(DROPIN_CHECK) --reference-lef $(DROPIN_REFERENCE).lef \
  --reference-def $(DROPIN_REFERENCE).def --candidate-lef $(1).lef --candidate-def $(1).def --report $(2)

.PHONY: check-dropin check-dropin-self check-dropin-bad

check-dropin:
	@$(call dropin_check,$(DROPIN_CANDIDATE),$(DROPIN_REPORT))

check-dropin-self:
	@$(call dropin_check,$(DROPIN_REFERENCE),$(DROPIN_BAD_DIR)/self.rpt)

# The copy must fail the check with the expected first difference, after
# 1.4 has passed against itself
check-dropin-bad: check-dropin-self
	@rm -f $(DROPIN_BAD_DIR)/$(TOP).def $(DROPIN_BAD_DIR)/$(TOP).lef $(DROPIN_BAD_DIR)/moved_pin.rpt
	@$(FLOW_PIN) python3 $(DROPIN_MOVER) --def $(DROPIN_REFERENCE).def --lef $(DROPIN_REFERENCE).lef \
	  $(DROPIN_BAD_MOVE) --out $(DROPIN_BAD_DIR)
	@$(call dropin_check,$(DROPIN_BAD_DIR)/$(TOP),$(DROPIN_BAD_DIR)/moved_pin.rpt) > /dev/null \
	  && { cat $(DROPIN_BAD_DIR)/moved_pin.rpt; echo "check-dropin-bad: the moved pin passed the check"; exit 1; } || true
	@first=$$(grep -m 1 '^DIFF' $(DROPIN_BAD_DIR)/moved_pin.rpt | tr -s ' '); \
	grep -q '^check_dropin: FAIL' $(DROPIN_BAD_DIR)/moved_pin.rpt && [ "$$first" = '$(DROPIN_BAD_FIRST)' ] \
	  || { cat $(DROPIN_BAD_DIR)/moved_pin.rpt; echo "check-dropin-bad: expected first difference: $(DROPIN_BAD_FIRST)"; exit 1; }; \
	grep -E '^(DIFF|FAIL)|^check_dropin' $(DROPIN_BAD_DIR)/moved_pin.rpt; \
	echo "check-dropin-bad: the moved pin failed as expected"

# A second bad copy moves one VDD strap of M9 by 4 um, with the pins and
# the abstract as they are, and must fail on the strap alone
DROPIN_STRAP_MOVER := tests/cases/gen_moved_strap.py
DROPIN_STRAP_FIRST := DIFF def.strap VDD reference M9 ( 230280 1071 ) ( 231880 175239 ) candidate M9 ( 234280 1071 ) ( 235880 175239 )

.PHONY: check-dropin-bad-strap
check-dropin-bad-strap: check-dropin-self
	@mkdir -p $(DROPIN_BAD_DIR)/strap
	@rm -f $(DROPIN_BAD_DIR)/strap/$(TOP).def $(DROPIN_BAD_DIR)/strap/moved_strap.rpt
	@$(FLOW_PIN) python3 $(DROPIN_STRAP_MOVER) --def $(DROPIN_REFERENCE).def --x 231080 --by 4000 \
	  --out $(DROPIN_BAD_DIR)/strap/$(TOP).def
	@cp $(DROPIN_REFERENCE).lef $(DROPIN_BAD_DIR)/strap/$(TOP).lef
	@$(call dropin_check,$(DROPIN_BAD_DIR)/strap/$(TOP),$(DROPIN_BAD_DIR)/strap/moved_strap.rpt) > /dev/null \
	  && { cat $(DROPIN_BAD_DIR)/strap/moved_strap.rpt; echo "check-dropin-bad-strap: the moved strap passed the check"; exit 1; } || true
	@first=$$(grep -m 1 '^DIFF' $(DROPIN_BAD_DIR)/strap/moved_strap.rpt | tr -s ' '); \
	[ "$$(grep -c '^DIFF' $(DROPIN_BAD_DIR)/strap/moved_strap.rpt)" = 1 ] && [ "$$first" = '$(DROPIN_STRAP_FIRST)' ] \
	  || { cat $(DROPIN_BAD_DIR)/strap/moved_strap.rpt; echo "check-dropin-bad-strap: expected one difference: $(DROPIN_STRAP_FIRST)"; exit 1; }; \
	grep -E '^(DIFF|FAIL)|^check_dropin' $(DROPIN_BAD_DIR)/strap/moved_strap.rpt; \
	echo "check-dropin-bad-strap: the moved strap failed as expected"
