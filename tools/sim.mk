# =============================================================================
# sim.mk
# Scan shift, four-state reset and bench simulations
# =============================================================================

SIM_SEED       ?= 1
NETLIST_WRITER  = laypnr -exit -no_splash -threads $(SIM_THREADS)

# -----------------------------------------------------------------------------
# Scan shift on the placed netlist
# -----------------------------------------------------------------------------

SCAN_SHIFT_DIR     := $(BLOCK)/scan_shift
SCAN_SHIFT_DB      := $(BLOCK)/layout/6_place.odb
SCAN_SHIFT_CHAINS  := $(BLOCK)/scan/chains.txt
SCAN_SHIFT_NETLIST := $(SCAN_SHIFT_DIR)/$(TOP).v
SCAN_SHIFT_CELLS   := $(SCAN_SHIFT_DIR)/cells.v
SCAN_SHIFT_TABLE   := $(SCAN_SHIFT_DIR)/chains.svh
CELL_VERILOG_DIR   := $(PLATFORM_DIR)/verilog/stdcell
ICG_MODEL          := sim/models/ICGx1_ASAP7_75t_L.v
SRAM_MODELS        := sim/models/fakeram7_64x256.v sim/models/fakeregfile_128x64.v

# The placed database is taken as it lies: a prerequisite on it would let
# make rerun the layout stages behind it
$(SCAN_SHIFT_DIR)/inputs.sha256: content-check
	$(call content_stamp,$@,$(SCAN_SHIFT_DB) $(SCAN_SHIFT_CHAINS),$(TOP))

$(SCAN_SHIFT_NETLIST): $(SCAN_SHIFT_DIR)/inputs.sha256 scripts/scan_shift/netlist.tcl
	@mkdir -p $(@D)
	rm -f $@
	PLACED_DB=$(SCAN_SHIFT_DB) SCAN_NETLIST=$@ $(NETLIST_WRITER) scripts/scan_shift/netlist.tcl \
	  > $(SCAN_SHIFT_DIR)/netlist.log 2>&1 || { tail -n 20 $(SCAN_SHIFT_DIR)/netlist.log; exit 1; }

$(SCAN_SHIFT_CELLS): $(SCAN_SHIFT_NETLIST) scripts/scan_shift/cell_models.py $(ICG_MODEL)
	python3 scripts/scan_shift/cell_models.py --netlist $< --kit $(CELL_VERILOG_DIR) \
	  --local $(ICG_MODEL) --out $@

$(SCAN_SHIFT_TABLE): $(SCAN_SHIFT_DIR)/inputs.sha256 $(SCAN_SHIFT_NETLIST) scripts/scan_shift/chains.py
	python3 scripts/scan_shift/chains.py --chains $(SCAN_SHIFT_CHAINS) --netlist $(SCAN_SHIFT_NETLIST) \
	  --out $@ > $(SCAN_SHIFT_DIR)/chains.log

.PHONY: scan-shift
scan-shift: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_TABLE)
	printf '%s\n' -nospecify '--timescale 1ns/1ps' +incdir+$(SCAN_SHIFT_DIR) $(SCAN_SHIFT_CELLS) \
	  $(ICG_MODEL) $(SRAM_MODELS) $(SCAN_SHIFT_NETLIST) scripts/scan_shift/scan_shift_tb.sv \
	  > $(SCAN_SHIFT_DIR)/files.f
	@start=$$(date +%s.%N); \
	$(SIM) -f $(SCAN_SHIFT_DIR)/files.f --top scan_shift_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) \
	  > $(SCAN_SHIFT_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|chain) |passed, .* failed$$' $(SCAN_SHIFT_DIR)/sim.log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "scan-shift: %.1f s\n", end - start }'; \
	test $$status -eq 0 && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(SCAN_SHIFT_DIR)/sim.log

# -----------------------------------------------------------------------------
# Four-state reset on the RTL
# -----------------------------------------------------------------------------

RESET_X_DIR  := $(BLOCK)/reset_x
RESET_X_ARGS ?=

.PHONY: reset-x
reset-x:
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' '--timescale 1ns/1ps' $(RTL_FILES) $(SRAM_MODELS) $(ICG_MODEL) \
	  scripts/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	@start=$$(date +%s.%N); \
	$(SIM) -f $(RESET_X_DIR)/files.f --top reset_x_tb --seed $(SIM_SEED) $(RESET_X_ARGS) \
	  > $(RESET_X_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(unknown|read|reset|presetn|core_rst_n|mon_alarm|PASS|FAIL)' $(RESET_X_DIR)/sim.log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "reset-x: %.1f s\n", end - start }'; \
	test $$status -eq 0 && grep -qx 'PASS' $(RESET_X_DIR)/sim.log

# -----------------------------------------------------------------------------
# Four-state reset on the final netlist
# -----------------------------------------------------------------------------

# The same testbench on the netlist and cell models of the finished
# database's shift run, which scan-shift-final writes
RESET_X_NETLIST_DIR := $(BLOCK)/reset_x_netlist
RESET_X_NETLIST_SRC ?= $(BLOCK)/scan_shift_final

.PHONY: reset-x-netlist
reset-x-netlist:
	@mkdir -p $(RESET_X_NETLIST_DIR)
	test -f $(RESET_X_NETLIST_SRC)/$(TOP).v && test -f $(RESET_X_NETLIST_SRC)/cells.v
	printf '%s\n' -nospecify '--timescale 1ns/1ps' $(RESET_X_NETLIST_SRC)/cells.v $(ICG_MODEL) $(SRAM_MODELS) \
	  $(RESET_X_NETLIST_SRC)/$(TOP).v scripts/reset_x/reset_x_tb.sv > $(RESET_X_NETLIST_DIR)/files.f
	@start=$$(date +%s.%N); \
	$(SIM) -f $(RESET_X_NETLIST_DIR)/files.f --top reset_x_tb --seed $(SIM_SEED) $(RESET_X_ARGS) +netlist \
	  > $(RESET_X_NETLIST_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(unknown|read|reset|presetn|core_rst_n|mon_alarm|PASS|FAIL)' $(RESET_X_NETLIST_DIR)/sim.log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "reset-x-netlist: %.1f s\n", end - start }'; \
	test $$status -eq 0 && grep -qx 'PASS' $(RESET_X_NETLIST_DIR)/sim.log

# -----------------------------------------------------------------------------
# Start states
# -----------------------------------------------------------------------------

# Registers start unknown in four states. $(call SIM_START_ONES,MODULES) and
# $(call SIM_START_RANDOM,MODULES,SEED) start every instance of the named
# modules, with all below it, from all ones or from a seeded draw instead.
# The draw depends on the instance path, so two copies of a design drawn in
# one run start apart.
SIM_START_ONES   = --two-state=1 $(addprefix --two-state-module ,$(1))
SIM_START_RANDOM = --two-state=random:$(2) $(addprefix --two-state-module ,$(1))

# -----------------------------------------------------------------------------
# Bench runs on RTL and netlists
# -----------------------------------------------------------------------------

# A source list holds one file a line. A netlist bench is built once in the
# Verilator-compatible mode, and each run of the binary starts from random
# register and memory states, as the sign-off's gate simulation does.

# $(1) source list, $(2) top, $(3) seed, $(4) plusargs, $(5) log
sim_rtl_run = $(SIM) --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1

# $(1) source list, $(2) top, $(3) defines, $(4) build folder
sim_binary_build = $(SIM_BUILD) $(addprefix +define+,$(3)) --top-module $(2) -Mdir $(4) -o $(2) \
  -f $(1) > $(4).log 2>&1

# $(1) binary, $(2) seed, $(3) plusargs, $(4) log
sim_binary_run = $(1) +verilator+rand+reset+2 +verilator+seed+$(2) $(3) > $(4) 2>&1
