# =============================================================================
# lockstep.mk
# Lockstep runs of the mutant survivors
# =============================================================================

LOCKSTEP_DIR    := $(BUILD)/lockstep
LOCKSTEP_JOBS   ?= 4
LOCKSTEP_COPIES := $(TOP) $(TOP)_mutant

# One simulator thread a run, with LOCKSTEP_JOBS runs side by side
LOCKSTEP_ENV = LOCKSTEP_SIM='$(SIM)' \
  LOCKSTEP_START_ONES='$(call SIM_START_ONES,$(LOCKSTEP_COPIES))' \
  LOCKSTEP_START_RANDOM='$(call SIM_START_RANDOM,$(LOCKSTEP_COPIES),SEED)'

.PHONY: lockstep lockstep-bad

lockstep: SIM_THREADS = 1
lockstep: metal-src gates-src
	@mkdir -p $(LOCKSTEP_DIR)
	$(LOCKSTEP_ENV) python3 tests/lockstep/lockstep.py --out $(LOCKSTEP_DIR) --jobs $(LOCKSTEP_JOBS) \
	  --summary $(LOCKSTEP_DIR)/summary.txt

# The bench catches mutant 1.4-23, so listed as equal it must fail
lockstep-bad: SIM_THREADS = 1
lockstep-bad: gates-src
	@mkdir -p $(LOCKSTEP_DIR)/bad
	@if $(LOCKSTEP_ENV) python3 tests/lockstep/lockstep.py --out $(LOCKSTEP_DIR)/bad --jobs $(LOCKSTEP_JOBS) \
	  --only 1.4-23 --expect 1.4-23=equal > $(LOCKSTEP_DIR)/bad/run.log 2>&1; then \
	  cat $(LOCKSTEP_DIR)/bad/run.log; echo "lockstep-bad: mutant 1.4-23 listed as equal passed"; exit 1; \
	fi; \
	cat $(LOCKSTEP_DIR)/bad/run.log; \
	grep -q '^  listed as equal, but [0-9]* runs differ' $(LOCKSTEP_DIR)/bad/run.log \
	  || { echo "lockstep-bad: the run failed without finding the difference"; exit 1; }
	@echo "lockstep-bad: mutant 1.4-23 listed as equal failed, as it must"
