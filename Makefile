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
all: place

# Tool commands and synthesis
include tools/tools.mk

# Layout stages
include flow/flow.mk
-include flow/backend.mk

# Project checks of the final layout
-include scripts/checks.mk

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

signoff: place
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(TOP)

# The test command of the README
ci: model-tests signoff-function place signoff-early check-floorplan
