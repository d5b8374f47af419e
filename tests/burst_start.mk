# =============================================================================
# burst_start.mk
# Run tracking at the first interval and handover, by core period
# =============================================================================

BURST_START_TB      := tests/burst_start/burst_start_tb.sv
BURST_START_TOP     := burst_start_tb
BURST_START_PERIODS := 0.5 0.666 0.709 1.0 1.3
BURST_START_MODELS  := $(ICG_MODEL) $(SRAM_MODELS)
BURST_START_DIR     := $(GRADE_BLOCK)/burst_start
BURST_START_14_DIR  := $(GRADE_BLOCK)/burst_start_1.4

# Survivor 14 of the burst unit's mutant draw uses the open run whether or
# not the beat that left it was tracked
BURST_START_MUTANT     := tests/cases/mutant-2.1-14.patch
BURST_START_MUTANT_DIR := $(GRADE_BLOCK)/burst_start_mutant

# Each period runs every case at four DELAY settings, with this many draws
# of the pclk phase and of the ACC_EN write from the seed
BURST_START_SEED    ?= $(SIM_SEED)
BURST_START_DRAWS   ?= 3

# Built from the 1.0 block's make only, beside the grade's sources
ifeq ($(BLOCK),$(BUILD)/$(TOP))

.PHONY: burst-start burst-start-1.4 burst-start-mutant burst-unit

# -----------------------------------------------------------------------------
# Cases at each core period
# -----------------------------------------------------------------------------

# A period passes only with a zero exit, its summary line, PASS as the last
# line and no FAIL line. The summary holds one line a period.
# $(1) folder, $(2) RTL files, $(3) target name
define burst_start_sweep
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(BURST_START_MODELS) $(BURST_START_TB) > $(1)/files.f
	@start=$$(date +%s.%N); status=0; : > $(1)/summary.txt; \
	for period in $(BURST_START_PERIODS); do \
	  log=$(1)/period_$$period.log; \
	  args="+core_period_ns=$$period +seed=$(BURST_START_SEED) +draws=$(BURST_START_DRAWS)"; \
	  $(call sim_rtl_run,$(1)/files.f,$(BURST_START_TOP),$(BURST_START_SEED),$$args,$$log) < /dev/null; \
	  run_status=$$?; \
	  summary=$$(grep -E '^period [0-9.]+ ns: [0-9]+ cases, [0-9]+ failures$$' $$log | tail -n 1); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$run_status -eq 0 ] && [ -n "$$summary" ] && [ "$$last" = PASS ] && ! grep -q '^FAIL' $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; status=1; \
	    grep -m 5 '^FAIL period' $$log; \
	  fi; \
	  echo "$$verdict  $${summary:-period $$period ns: no summary line, exit $$run_status}" | tee -a $(1)/summary.txt; \
	done; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "$(3): %.1f s\n", end - start }'; \
	exit $$status
endef

burst-start: $(GRADE_DESIGN)
	$(call burst_start_sweep,$(BURST_START_DIR),$(GRADE_RTL_FILES),$@)

# Revision 1.4 carries the burst unit of every release up to 2.0, which
# does not start tracking with the first beat of the first interval when
# ACC_EN rises alone. This target is expected to fail.
burst-start-1.4: $(GATES_DESIGN)
	$(call burst_start_sweep,$(BURST_START_14_DIR),$(GATES_RTL_FILES),$@)

# The sign-off bench lets survivor 14 pass, and this test must catch it:
# the target passes only when the sweep on the mutated copy fails on a
# short-run count
burst-start-mutant: $(GRADE_DESIGN) $(BURST_START_MUTANT)
	rm -rf $(BURST_START_MUTANT_DIR)
	mkdir -p $(BURST_START_MUTANT_DIR)/src
	cp -r $(GRADE_SRC)/rtl $(BURST_START_MUTANT_DIR)/src/
	patch -d $(BURST_START_MUTANT_DIR)/src -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(BURST_START_MUTANT)
	! find $(BURST_START_MUTANT_DIR)/src -name '*.rej' | grep .
	@if $(MAKE) --no-print-directory burst-start BURST_START_DIR=$(BURST_START_MUTANT_DIR)/run \
	  GRADE_RTL_FILES='$(subst $(GRADE_SRC)/,$(BURST_START_MUTANT_DIR)/src/,$(GRADE_RTL_FILES))' \
	  > $(BURST_START_MUTANT_DIR)/run.log 2>&1; then \
	  cat $(BURST_START_MUTANT_DIR)/run.log; echo "burst-start-mutant: survivor 14 passed the test"; exit 1; \
	fi
	@grep -q '^FAIL period .*SNAP_SHORT' $(BURST_START_MUTANT_DIR)/run/period_*.log \
	  || { cat $(BURST_START_MUTANT_DIR)/run.log; echo "burst-start-mutant: the sweep failed without a short-run count"; exit 1; }
	@grep -m 2 '^FAIL period' $(BURST_START_MUTANT_DIR)/run/period_*.log
	@echo "burst-start-mutant: survivor 14 fails the test, as it must"

# -----------------------------------------------------------------------------
# Unit bench of the 2.1 burst unit
# -----------------------------------------------------------------------------

# Each seed passes only with a zero exit and its PASS line last
BURST_UNIT_DIR   := $(GRADE_BLOCK)/burst_unit
BURST_UNIT_SEEDS ?= 1 2 3 4 5

burst-unit: $(GRADE_DESIGN)
	@mkdir -p $(BURST_UNIT_DIR)
	@printf '%s\n' $(GRADE_SRC)/rtl/mim_burst.v tests/unit/mim_burst_tb.sv > $(BURST_UNIT_DIR)/files.f
	@status=0; \
	for seed in $(BURST_UNIT_SEEDS); do \
	  log=$(BURST_UNIT_DIR)/seed$$seed.log; \
	  $(call sim_rtl_run,$(BURST_UNIT_DIR)/files.f,mim_burst_tb,$$seed,+seed=$$seed,$$log) < /dev/null; \
	  run_status=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -E '^(PASS|FAIL) mim_burst_tb' | tail -n 1); \
	  case "$$run_status $$last" in \
	    "0 PASS mim_burst_tb"*) echo "PASS  seed $$seed: $${last#PASS mim_burst_tb: }" ;; \
	    *) echo "FAIL  seed $$seed: exit $$run_status, $${last:-no result line}"; status=1 ;; \
	  esac; \
	done; \
	exit $$status

endif
