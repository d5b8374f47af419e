# =============================================================================
# Makefile
# Build, layout and sign-off of mim_top
# =============================================================================

TOP      := mim_top
BUILD    := build
BLOCK    := $(BUILD)/$(TOP)
THREADS  ?= 8

export TOP BLOCK THREADS

.PHONY: all
all: backend

# Tool commands and synthesis
include tools/tools.mk

# Layout stages
include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
-include flow/handoff.mk

# Project checks of the final layout
-include scripts/checks.mk

# Revision 1.1 as an ECO on the routed 1.0 database, revision 1.2, its
# spare cells, as an ECO on the routed 1.1 database, revision 1.3 as a
# metal-only change on the routed 1.2 database, and revision 1.4, the
# histogram SRAM clock gates, as an ECO on the routed 1.3 database
-include eco/eco.mk
-include eco/spares.mk
-include eco/metal.mk
-include eco/sram_gates.mk

# Revision 2.1, the 1.5 GHz grade, built anew from the 1.4 RTL with its own
# patches, constraints and a patched copy of the layout scripts
-include flow/grade.mk

# Tests outside the bench: the long test of INTERVAL_COUNT, the lockstep
# runs of the mutant survivors, the core-reset window and the short runs of
# the first interval
-include tests/tests.mk
-include tests/lockstep.mk
-include tests/reset_window.mk
-include tests/burst_start.mk

.PHONY: clean
clean:
	rm -rf $(BLOCK)

# -----------------------------------------------------------------------------
# Sign-off and checks
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT    := $(BUILD)/signoff
PLACED_DEF     := $(LAYOUT)/6_place.def

.PHONY: model-tests signoff-function signoff-early signoff ci

model-tests:
	python3 tests/model/run_tests.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# The whole sign-off from a clean checkout: layout to GDS, hand-off views,
# the sign-off command, then the project's own checks, first for revision
# 2.1, the 1.5 GHz grade built anew from RTL, then for release 1.0,
# then for the revision 1.1 ECO on its database, for the revision 1.2
# spare cells on the 1.1 database, for the revision 1.3 metal-only change
# on the 1.2 database and for the revision 1.4 clock gates on the 1.3
# database, and last the long test of INTERVAL_COUNT on the 1.0 and 1.4 RTL,
# which is too long for CI. Every part runs even when an earlier one fails,
# and any failure fails the target.
signoff: backend views route-gate equiv-final bump-sources-check
	status=0; \
	$(MAKE) grade-signoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) spares-signoff || status=1; \
	$(MAKE) metal-signoff || status=1; \
	$(MAKE) gates-signoff || status=1; \
	$(MAKE) long-tests || status=1; \
	$(MAKE) long-tests-rtl LONG_SRC=$(GATES_SRC) || status=1; \
	exit $$status

# The test command of the README. The function checks read only the
# patched sources, so they run beside the layout chain, each side pinned to
# cores of its own. The function side takes the reference model's tests and
# the sign-off command's lock, design, bench, coverage and mutant checks of
# 1.0, 1.1, 1.3 and 1.4, with the mutant draws in the modules that 1.1, 1.3
# and 1.4 change, the SRAM port clock check of 1.4 with its bad copies, and
# the lockstep runs of the mutant survivors. The layout side takes the
# four-state reset simulation, the 1.0 layout at full size through detailed
# routing with its gate, equivalence proof and shift simulation, the early
# sign-off of the placed design beside the later stages, and the floorplan
# and scan check, then each ECO on the database before it through detailed
# routing with its gate, proof and shift simulation or spare check. Revision
# 2.1 adds its function checks, its mutant draws in the APB slave and the
# burst unit, its SRAM port clock check, the reset-window test, the
# burst-start test with the run of the burst unit's survivor that it
# catches, and the burst unit's own bench to the function side, and its
# layout at full size through detailed routing with its gate, proof, shift
# simulation, floorplan, spare and drop-in checks to the layout side, with
# its early sign-off beside them. The drop-in check reads the abstracts
# alone, and the timing views of 2.1 are left to make signoff. The sources
# of the ECOs and of 2.1 are patched first, so that neither side rewrites a
# stamp of the other.
CI_SOURCES  := eco-src metal-src gates-src grade-src
CI_HELD     := $(addprefix -o ,$(ECO_BLOCK)/src.sha256 $(METAL_BLOCK)/src.sha256 $(GATES_BLOCK)/src.sha256 \
  $(GRADE_BLOCK)/src.sha256)
CI_FUNCTION := model-tests signoff-function eco-signoff-function eco-mutants-registers \
  metal-signoff-function metal-mutants-registers gates-signoff-function gates-mutants-sram \
  gates-sram-clock-cases lockstep lockstep-bad \
  grade-signoff-function grade-mutants-apb grade-mutants-burst grade-sram-clock \
  reset-window reset-window-bench burst-start burst-start-mutant burst-unit
CI_LAYOUT   := backend route-gate equiv-final scan-shift-final check-floorplan \
  eco-route-gate eco-equiv eco-scan-shift \
  spares-route-gate spares-equiv spares-check \
  metal-route-gate metal-equiv metal-check metal-scan-shift \
  gates-route-gate gates-equiv gates-check gates-scan-shift \
  grade-route-gate grade-equiv grade-check-floorplan grade-check-spares grade-scan-shift \
  grade-abstracts check-dropin check-dropin-bad check-dropin-bad-strap pin-table-check
CI_FUNCTION_CPUS ?= 8-14
CI_LAYOUT_CPUS   ?= 0-7

# A CI run from an empty build folder peaks at 9.3 GB there, so the room is
# checked first to report a full disk as such rather than as a failed stage.
CI_DISK_GB ?= 12

.PHONY: ci ci-disk ci-function ci-layout
ci: ci-disk
	$(MAKE) --no-print-directory $(CI_SOURCES)
	@mkdir -p $(BUILD)/ci
	@status=0; \
	taskset -c $(CI_FUNCTION_CPUS) $(MAKE) --no-print-directory $(CI_HELD) ci-function \
	  > $(BUILD)/ci/function.log 2>&1 & function=$$!; \
	taskset -c $(CI_LAYOUT_CPUS) $(MAKE) --no-print-directory $(CI_HELD) ci-layout || status=1; \
	wait $$function || { status=1; echo "ci: function checks failed"; }; \
	cat $(BUILD)/ci/function.log; \
	exit $$status

ci-disk:
	@mkdir -p $(BUILD)
	@free=$$(df -Pk $(BUILD)/. | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	if [ -z "$$free" ] || [ "$$free" -lt $(CI_DISK_GB) ]; then \
	  echo "ci: $${free:-no} GB free in $(BUILD), $(CI_DISK_GB) GB needed"; exit 1; \
	fi; \
	echo "ci: $$free GB free in $(BUILD)"

ci-function: $(CI_FUNCTION)

# The early sign-off reads only the placed DEF, so it runs beside the rest
ci-layout:
	$(MAKE) --no-print-directory reset-x place grade-place
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early \
	  > $(BUILD)/ci/early.log 2>&1 & early=$$!; \
	$(MAKE) --no-print-directory grade-early > $(BUILD)/ci/grade_early.log 2>&1 & grade_early=$$!; \
	$(MAKE) --no-print-directory $(CI_LAYOUT) || status=1; \
	wait $$early || { status=1; echo "ci: early sign-off failed"; }; \
	wait $$grade_early || { status=1; echo "ci: early sign-off of the grade failed"; }; \
	cat $(BUILD)/ci/early.log $(BUILD)/ci/grade_early.log; \
	exit $$status

# -----------------------------------------------------------------------------
# Bump feed points of the sign-off drop
# -----------------------------------------------------------------------------

# The feed points lie on the routed M9 straps, so they are generated from the
# final DEF and committed beside the configuration that includes them.
# bump-sources-check fails when the layout no longer gives the committed ones.
BUMPS_TOML := signoff/$(TOP).bumps.toml

.PHONY: bump-sources bump-sources-check
bump-sources: $(LAYOUT)/11_finish.odb
	python3 scripts/bump_sources.py --def $(FINAL_DIR)/$(TOP).def --settings $(FLOW_DIR)/settings.tcl --out $(BUMPS_TOML)

bump-sources-check: $(LAYOUT)/11_finish.odb
	@mkdir -p $(BLOCK)/checks
	python3 scripts/bump_sources.py --def $(FINAL_DIR)/$(TOP).def --settings $(FLOW_DIR)/settings.tcl \
	  --out $(BLOCK)/checks/$(TOP).bumps.toml
	@cmp $(BUMPS_TOML) $(BLOCK)/checks/$(TOP).bumps.toml \
	  || { echo "bump-sources-check: $(BUMPS_TOML) differs from the layout's, run make bump-sources"; exit 1; }

# -----------------------------------------------------------------------------
# README picture
# -----------------------------------------------------------------------------

# The routed layout of the release before fill, cells and macros only: the
# 1.4 hold stage. The layout view draws no cells below about 1,000 pixels,
# so the picture is drawn wide and then reduced to a small palette image.
PICTURE_STAGE := $(GATES_BLOCK)/layout/18_sram_hold

.PHONY: readme-picture
readme-picture: $(PICTURE_STAGE).odb
	@mkdir -p $(GATES_BLOCK)/reports $(GATES_BLOCK)/logs
	PICTURE_DEF=$(PICTURE_STAGE).def PICTURE_PNG=$(GATES_BLOCK)/reports/layout_wide.png PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(GATES_BLOCK)/logs/readme_picture.log 2>&1
	magick $(GATES_BLOCK)/reports/layout_wide.png -resize 640x -colors 16 runs/layout.png
