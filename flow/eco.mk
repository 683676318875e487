# -----------------------------------------------------------------------------
# eco.mk
# Patched copy of the RTL, bench and model
# -----------------------------------------------------------------------------

# The changes since release 1.0 stand in eco/ as patches to the RTL, the
# testbench and the reference model. They are applied to a copy under
# ECO_DIR/src, which eco/design.json names; rtl/, tb/ and model/ stay as
# release 1.0 has them, so that its layout rebuilds.
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := eco/design.json
ECO_COPIED   := rtl tb model tests

$(eval $(call content_stamp,$(ECO_DIR)/src.sha,$(ECO_PATCHES) $(ECO_DESIGN) \
    $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)))

# Each patch must apply as it stands: no fuzz, no offset guessing beyond
# what patch reports, and a failing hunk stops the build.
$(ECO_SRC)/applied: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }
	cat $(ECO_DIR)/patch.log
	cp $< $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

# The patched RTL, which the layout configurations synthesize
ECO_RTL_FILES = $(filter-out $(ECO_SRC)/tb/%,$(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])'))

# -----------------------------------------------------------------------------
# Mutants of the change
# -----------------------------------------------------------------------------

# Each patch in eco/mutants breaks the new logic one way, and the patched
# testbench must catch every one.
.PHONY: check-eco-mutants
check-eco-mutants: eco-source
	python3 scripts/eco_mutants.py

CLEAN_DIRS += $(ECO_DIR)
