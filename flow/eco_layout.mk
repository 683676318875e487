# -----------------------------------------------------------------------------
# eco_layout.mk
# Release 1.1's ECO on release 1.0's routed database
# -----------------------------------------------------------------------------

# Release 1.4 is laid out afresh from the patched copy, which now also holds
# its reset and drain changes, so these rules are not included by the
# Makefile. They run at the commits that the README names, where the patches
# are release 1.1's.

# -----------------------------------------------------------------------------
# Synthesis of the patched copy
# -----------------------------------------------------------------------------

# The frozen settings: the same script, constraints and libraries as release
# 1.0, on the patched RTL. This netlist is the ECO's equivalence reference.
ECO_SYN_DIR   := $(ECO_DIR)/syn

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
# Checks of release 1.1
# -----------------------------------------------------------------------------

# The ECO's layout, order and patched sources are named in full, so that a
# check with a missing file fails and never falls back to release 1.0's.
ECO_ROUTE_DIR      ?= build/eco/route
ECO_CHECK_DIR      ?= build/eco/checks
ECO_MEASURE_DIR    ?= build/eco/measure
ECO_CHECK_DESIGN   ?= eco/design.json
ECO_CHECK_SETTINGS  = CHECK_DIR=$(ECO_CHECK_DIR) CHECK_ROUTE_DIR=$(ECO_ROUTE_DIR) \
                      CHECK_LAYOUT=$(ECO_ROUTE_DIR)/final CLOCK_DB=$(ECO_ROUTE_DIR)/final.odb \
                      SCAN_ORDER=$(ECO_ROUTE_DIR)/scan_chains.txt CHECK_DESIGN=$(ECO_CHECK_DESIGN) \
                      UNIT_FIGURES_DIR=$(ECO_MEASURE_DIR) GROUTE_LOG=$(ECO_ROUTE_DIR)/eco_change.log \
                      BUS_PLAN_ADDED=build/eco/syn/feu.v

.PHONY: eco-checks eco-check-negative
eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)

eco-check-%:
	$(MAKE) --no-print-directory check-$* $(ECO_CHECK_SETTINGS)

# The bad inputs start from the routed DEF here, since release 1.1 has no
# placed layout of its own.
eco-check-negative:
	$(MAKE) --no-print-directory check-negative $(ECO_CHECK_SETTINGS) NEGATIVE_DIR=build/eco/negative \
	    NEGATIVE_PLACED=$(ECO_ROUTE_DIR)/final NEGATIVE_VIEWS=$(VIEWS_DIR) NEGATIVE_SETTINGS='$(ECO_CHECK_SETTINGS)'
