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
# spare cells, as an ECO on the routed 1.1 database, and revision 1.3 as a
# metal-only change on the routed 1.2 database
-include eco/eco.mk
-include eco/spares.mk
-include eco/metal.mk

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
# the sign-off command, then the project's own checks, for release 1.0,
# then for the revision 1.1 ECO on its database, for the revision 1.2
# spare cells on the 1.1 database and for the revision 1.3 metal-only
# change on the 1.2 database. Every part runs even when an earlier one
# fails, and any failure fails the target.
signoff: backend views route-gate equiv-final bump-sources-check
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) spares-signoff || status=1; \
	$(MAKE) metal-signoff || status=1; \
	exit $$status

# The test command of the README: the function checks, then the layout at
# full size through detailed routing with its gate and equivalence proof,
# the early sign-off of the placed design and the floorplan and scan checks,
# and the same for the revision 1.1 ECO: its patched design's function
# checks, the ECO through detailed routing, its gate, its proof and its
# shift simulation. The revision 1.2 spares follow on the 1.1 database
# through detailed routing, with their gate, proof and placement check, and
# the revision 1.3 change on the 1.2 database with its function checks,
# its gate, its proof, its spare check and its shift simulation.
ci: model-tests signoff-function reset-x backend route-gate equiv-final scan-shift-final signoff-early check-floorplan \
  eco-signoff-function eco-mutants-registers eco-route-gate eco-equiv eco-scan-shift \
  spares-route-gate spares-equiv spares-check \
  metal-signoff-function metal-mutants-registers metal-route-gate metal-equiv metal-check metal-scan-shift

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
# spare ECO's routed stage. The layout view draws no cells below about 1,000
# pixels, so the picture is drawn wide and then reduced to a small palette
# image.
PICTURE_STAGE := $(SPARE_BLOCK)/layout/15_spares

.PHONY: readme-picture
readme-picture: $(PICTURE_STAGE).odb
	@mkdir -p $(SPARE_BLOCK)/reports $(SPARE_BLOCK)/logs
	PICTURE_DEF=$(PICTURE_STAGE).def PICTURE_PNG=$(SPARE_BLOCK)/reports/layout_wide.png PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(SPARE_BLOCK)/logs/readme_picture.log 2>&1
	magick $(SPARE_BLOCK)/reports/layout_wide.png -resize 640x -colors 16 runs/layout.png
