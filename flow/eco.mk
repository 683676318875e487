# -----------------------------------------------------------------------------
# eco.mk
# Release 1.1: the SWEEP_EMPTY change as a functional ECO on the routed
# database of release 1.0
# -----------------------------------------------------------------------------

# The change stands in eco/ as patches to the RTL, the testbench and the
# reference model. They are applied to a copy under ECO_DIR/src, which
# eco/design.json names; rtl/, tb/ and model/ stay as release 1.0 has them.
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := eco/design.json
ECO_SIGNOFF_CONFIG := signoff/feu_eco.toml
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

# -----------------------------------------------------------------------------
# Synthesis of the patched copy
# -----------------------------------------------------------------------------

# The frozen settings: the same script, constraints and libraries as release
# 1.0, on the patched RTL. This netlist is the ECO's equivalence reference.
ECO_SYN_DIR   := $(ECO_DIR)/syn
ECO_RTL_FILES  = $(filter-out $(ECO_SRC)/tb/%,$(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])'))

$(ECO_SYN_DIR)/inputs.sha: $(ECO_SRC)/applied FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_VERSION); echo $(PARAMETERS) $(SYNTH_LIBS); sha256sum $(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk; } > $@.new
	@$(keep_if_changed)

$(ECO_SYN_DIR)/feu.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYN_DIR)/feu.v: $(ECO_SYN_DIR)/inputs.sha
	$(call synthesize,$(PARAMETERS))

.PHONY: eco-synth
eco-synth: $(ECO_SYN_DIR)/feu.v

# -----------------------------------------------------------------------------
# Layout ECO
# -----------------------------------------------------------------------------

# The stage opens release 1.0's routed database, which make rebuilds from
# committed files, and adds the change's cells to it. Its log starts with
# the hash of the start DEF, which the run record compares with r10's.
ECO_ROUTE_DIR      := $(ECO_DIR)/route
ECO_ROUTE_THREADS  := 8

eco_stage = env ROUTE_DIR=$(ECO_ROUTE_DIR) ROUTE_THREADS=$(ECO_ROUTE_THREADS) $(2) \
            $(PNR) -no_init -exit $(1) >> $(ECO_ROUTE_DIR)/$(3).log 2>&1 \
            || { tail -20 $(ECO_ROUTE_DIR)/$(3).log; exit 1; }

$(eval $(call content_stamp,$(ECO_ROUTE_DIR)/change.sha,$(PNR_SDC) flow/eco_change.tcl $(ROUTE_INPUTS)))
$(ECO_ROUTE_DIR)/eco_change.odb: $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.def $(PNR_DIR)/scan_chains.txt \
                                 $(ECO_SYN_DIR)/feu.v $(ECO_ROUTE_DIR)/change.sha
	@mkdir -p $(@D)
	sha256sum $(ROUTE_DIR)/final.def | sed 's/^/start DEF: /' > $(ECO_ROUTE_DIR)/eco_change.log
	$(call eco_stage,flow/eco_change.tcl,ECO_START=$(ROUTE_DIR)/final.odb ECO_SCAN_ORDER=$(PNR_DIR)/scan_chains.txt \
	    ECO_REFERENCE=$(ECO_SYN_DIR)/feu.v,eco_change)
	grep -h "^eco change.*: setup SS\|^eco change route:\|^eco change: [0-9]* \(s\|nets\)" $(ECO_ROUTE_DIR)/eco_change.log

$(eval $(call content_stamp,$(ECO_ROUTE_DIR)/finish.sha,$(PNR_SDC) flow/finish.tcl $(ROUTE_INPUTS)))
$(ECO_ROUTE_DIR)/final.odb $(ECO_ROUTE_DIR)/final.def $(ECO_ROUTE_DIR)/final.v &: $(ECO_ROUTE_DIR)/eco_change.odb \
                                                                              $(ECO_ROUTE_DIR)/finish.sha
	rm -f $(ECO_ROUTE_DIR)/finish.log
	$(call eco_stage,flow/finish.tcl,ROUTED_DB=$(ECO_ROUTE_DIR)/eco_change.odb,finish)
	grep -h "^final: setup SS" $(ECO_ROUTE_DIR)/finish.log

$(ECO_ROUTE_DIR)/feu.gds: $(ECO_ROUTE_DIR)/final.def $(ROUTE_DIR)/gds.sha
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	    -rd def=$(ECO_ROUTE_DIR)/final.def -rd gds=$@ -rd top=feu \
	    -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	    > $(ECO_ROUTE_DIR)/gds.log 2>&1 || { tail -20 $(ECO_ROUTE_DIR)/gds.log; exit 1; }
	tail -1 $(ECO_ROUTE_DIR)/gds.log

.PHONY: eco eco-change
eco-change: $(ECO_ROUTE_DIR)/eco_change.odb
eco: $(ECO_SYN_DIR)/feu.v $(ECO_ROUTE_DIR)/feu.gds $(ECO_ROUTE_DIR)/final.v

CLEAN_DIRS += $(ECO_DIR)

# -----------------------------------------------------------------------------
# Mutants of the change
# -----------------------------------------------------------------------------

# Each patch in eco/mutants breaks the new logic one way, and the patched
# testbench must catch every one.
.PHONY: check-eco-mutants
check-eco-mutants: eco-source
	python3 scripts/eco_mutants.py
