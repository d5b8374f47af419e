# =============================================================================
# reset_window.mk
# Core-reset window of the APB port, by release offset
# =============================================================================

RESET_WINDOW_TB      := tests/reset_window/reset_window_tb.sv
RESET_WINDOW_TOP     := reset_window_tb
RESET_WINDOW_PERIODS := 0.5 0.666 0.709 1.0
RESET_WINDOW_MODELS  := $(ICG_MODEL) $(SRAM_MODELS)
RESET_WINDOW_DIR     := $(GRADE_BLOCK)/reset_window
RESET_WINDOW_14_DIR  := $(GRADE_BLOCK)/reset_window_1.4

RESET_WINDOW_BENCH_DIR   := $(RESET_WINDOW_DIR)/bench
RESET_WINDOW_BENCH_TOP   := mim_top_tb
RESET_WINDOW_BENCH_TESTS := reset_core reset_apb reset_both
RESET_WINDOW_BENCH_SEEDS ?= 1 2 3

# $(1) test: the plusargs of its bench run in the grade's design description
reset_window_bench_args = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  print("\n".join(run for run in runs if run.split()[0] == "+test=" + sys.argv[2]))' $(GRADE_DESIGN) $(1)

# Built from the 1.0 block's make only, beside the grade's sources
ifeq ($(BLOCK),$(BUILD)/$(TOP))

.PHONY: reset-window reset-window-1.4 reset-window-bench

# -----------------------------------------------------------------------------
# Release sweep at each core period
# -----------------------------------------------------------------------------

# A period passes only with a zero exit, its summary line, PASS as the last
# line and no FAIL line. The summary holds one line a period.
# $(1) folder, $(2) RTL files, $(3) target name
define reset_window_sweep
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(RESET_WINDOW_MODELS) $(RESET_WINDOW_TB) > $(1)/files.f
	@start=$$(date +%s.%N); status=0; : > $(1)/summary.txt; \
	for period in $(RESET_WINDOW_PERIODS); do \
	  log=$(1)/period_$$period.log; \
	  $(call sim_rtl_run,$(1)/files.f,$(RESET_WINDOW_TOP),$(SIM_SEED),+core_period_ns=$$period,$$log) < /dev/null; \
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

reset-window: $(GRADE_DESIGN)
	$(call reset_window_sweep,$(RESET_WINDOW_DIR),$(GRADE_RTL_FILES),$@)

# Revision 1.4 clears the window's count with the APB reset, so a transfer
# that the APB side first samples at the third or fourth edge completes OKAY
# when presetn rises from about 3 ns before core_rst_n to 8 ns after it. This
# target is expected to fail.
reset-window-1.4: $(GATES_DESIGN)
	$(call reset_window_sweep,$(RESET_WINDOW_14_DIR),$(GATES_RTL_FILES),$@)

# -----------------------------------------------------------------------------
# Reset runs of the bench on the 2.0 RTL
# -----------------------------------------------------------------------------

# The bench and each run's plusargs come from the grade's design description.
# The design starts from a seeded random draw, the bench itself from X.
reset-window-bench: $(GRADE_DESIGN)
	@mkdir -p $(RESET_WINDOW_BENCH_DIR)
	@printf '%s\n' $(GRADE_RTL_FILES) $(RESET_WINDOW_MODELS) > $(RESET_WINDOW_BENCH_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	  $(GRADE_DESIGN) >> $(RESET_WINDOW_BENCH_DIR)/files.f
	@start=$$(date +%s.%N); status=0; : > $(RESET_WINDOW_BENCH_DIR)/summary.txt; \
	for test in $(RESET_WINDOW_BENCH_TESTS); do \
	  plusargs=$$($(call reset_window_bench_args,$$test)); \
	  if [ -z "$$plusargs" ] || [ $$(echo "$$plusargs" | wc -l) -ne 1 ]; then \
	    echo "FAIL  $$test: not exactly one run of that name in $(GRADE_DESIGN)" \
	      | tee -a $(RESET_WINDOW_BENCH_DIR)/summary.txt; \
	    status=1; continue; \
	  fi; \
	  for period in $(RESET_WINDOW_PERIODS); do \
	    for seed in $(RESET_WINDOW_BENCH_SEEDS); do \
	      log=$(RESET_WINDOW_BENCH_DIR)/$${test}_$${period}_seed$$seed.log; \
	      args="$(call SIM_START_RANDOM,$(TOP),$$seed) $$plusargs +period_ns=$$period"; \
	      run_start=$$(date +%s.%N); \
	      $(call sim_rtl_run,$(RESET_WINDOW_BENCH_DIR)/files.f,$(RESET_WINDOW_BENCH_TOP),$$seed,$$args,$$log) < /dev/null; \
	      run_status=$$?; \
	      last=$$(grep -v '^- ' $$log | tail -n 1); \
	      if [ $$run_status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        verdict=PASS; \
	      else \
	        verdict=FAIL; status=1; \
	      fi; \
	      awk -v verdict=$$verdict -v name="$$test $$period ns seed $$seed" -v start=$$run_start \
	        -v end=$$(date +%s.%N) 'BEGIN { printf "%s  %-28s %6.1f s\n", verdict, name, end - start }' \
	        | tee -a $(RESET_WINDOW_BENCH_DIR)/summary.txt; \
	    done; \
	  done; \
	done; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "reset-window-bench: %.1f s\n", end - start }'; \
	exit $$status

endif
