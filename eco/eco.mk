# =============================================================================
# eco.mk
# Revision 1.1 of mim_top as an ECO on the routed 1.0 database
# =============================================================================

ECO_NAME      := $(TOP)-eco1
ECO_BLOCK     := $(BUILD)/$(ECO_NAME)
ECO_SRC       := $(ECO_BLOCK)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_COPIED    := $(sort $(RTL_FILES) $(wildcard tb/* sim/models/*)) design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DESIGN    := $(ECO_BLOCK)/design.json

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The frozen sources are copied and the patches applied to the copy in name
# order. The copy's design.json names its files from the project's root, so
# that the sign-off of the ECO reads the patched RTL and testbench.
$(ECO_BLOCK)/src.sha256: content-check
	$(call content_stamp,$@,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_SRC))

$(ECO_DESIGN): $(ECO_BLOCK)/src.sha256 scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep .
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@

.PHONY: eco-src
eco-src: $(ECO_DESIGN)
