# =============================================================================
# tests.mk
# Long top-level tests outside the bench's time budget
# =============================================================================

LONG_BUILD   := $(BUILD)/tests/long
LONG_SRC     ?= .
LONG_RTL     := $(addprefix $(LONG_SRC)/,$(RTL_FILES))
LONG_TB      := tests/long/interval_count_tb.sv
LONG_FAULT   := tests/cases/interval_count_bit25.patch
LONG_MODELS  := $(wildcard sim/models/*.v)
LONG_VFLAGS  := --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
                --top-module interval_count_tb

.PHONY: long-tests long-tests-rtl long-tests-fault

long-tests: long-tests-rtl long-tests-fault

# -----------------------------------------------------------------------------
# INTERVAL_COUNT past bit 25 on the RTL
# -----------------------------------------------------------------------------

# About 34.6 million core cycles. The run passes only with BENCH PASS as its
# last line and a zero exit status. LONG_SRC names a patched source folder
# (build/mim_top-eco4/src for revision 1.4).
long-tests-rtl: $(LONG_RTL) $(LONG_MODELS) $(LONG_TB)
	rm -rf $(LONG_BUILD)/rtl
	mkdir -p $(LONG_BUILD)/rtl
	verilator $(LONG_VFLAGS) -Mdir $(LONG_BUILD)/rtl/obj -o interval_count_tb \
	  $(LONG_RTL) $(LONG_MODELS) $(LONG_TB) > $(LONG_BUILD)/rtl/build.log 2>&1
	/usr/bin/time -f '%e s' -o $(LONG_BUILD)/rtl/time.txt \
	  $(LONG_BUILD)/rtl/obj/interval_count_tb > $(LONG_BUILD)/rtl/run.log 2>&1
	grep -v '^- ' $(LONG_BUILD)/rtl/run.log | tail -n 1 | grep -qx 'BENCH PASS'
	@echo "PASS  interval_count on the RTL of $(LONG_SRC), $$(tail -n 1 $(LONG_BUILD)/rtl/time.txt)"

# -----------------------------------------------------------------------------
# The same test on a copy with bit 25 stuck at 0
# -----------------------------------------------------------------------------

# The test must fail here on a read of INTERVAL_COUNT, and the target
# passes only if it does. A build failure still stops the target.
long-tests-fault: $(RTL_FILES) $(LONG_MODELS) $(LONG_TB) $(LONG_FAULT)
	rm -rf $(LONG_BUILD)/fault
	mkdir -p $(LONG_BUILD)/fault/src
	cp --parents $(RTL_FILES) $(LONG_BUILD)/fault/src/
	patch -d $(LONG_BUILD)/fault/src -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(LONG_FAULT)
	! find $(LONG_BUILD)/fault/src -name '*.rej' | grep .
	verilator $(LONG_VFLAGS) -Mdir $(LONG_BUILD)/fault/obj -o interval_count_tb \
	  $(addprefix $(LONG_BUILD)/fault/src/,$(RTL_FILES)) $(LONG_MODELS) $(LONG_TB) \
	  > $(LONG_BUILD)/fault/build.log 2>&1
	/usr/bin/time -f '%e s' -o $(LONG_BUILD)/fault/time.txt \
	  $(LONG_BUILD)/fault/obj/interval_count_tb > $(LONG_BUILD)/fault/run.log 2>&1 || true
	grep -q '^ERROR .*INTERVAL_COUNT' $(LONG_BUILD)/fault/run.log
	grep -qx 'BENCH FAIL.*' $(LONG_BUILD)/fault/run.log
	@echo "PASS  interval_count fails on the faulted copy, $$(tail -n 1 $(LONG_BUILD)/fault/time.txt)"
