# -----------------------------------------------------------------------------
# Makefile
# Build of the feu block from RTL to sign-off
# -----------------------------------------------------------------------------

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

BUILD          := build
SYN_DIR        := $(BUILD)/syn
EQUIV_DIR      := $(BUILD)/equiv
SIGNOFF_CONFIG := signoff/feu.toml
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Simulation models of the macros stay out: synthesis takes them from Liberty.
RTL_FILES  ?= $(filter-out tb/%,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null))
PARAMETERS ?=
DEPTHS     := 4 8 12

# -----------------------------------------------------------------------------
# Libraries at the slow corner
# -----------------------------------------------------------------------------

LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS  := RVT LVT SLVT
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
CELL_LIBS    := $(foreach vt,$(VT_FLAVOURS),                                  \
                    $(foreach group,INVBUF SIMPLE AO OA,                      \
                        $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                    $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))

# The first library sets the units, so the macros, in ns and pF, come last.
SYNTH_LIBS   := $(strip $(CELL_LIBS) $(MACRO_LIBS))
export SYNTH_LIBS

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so the stage
# behind it redoes on content and not on file dates.
keep_if_changed = if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Content stamp of a stage's scripts, settings and constraints. Arguments:
# stamp file, files. The stamp is rewritten only when their content changes,
# so that a file that was only touched reruns no stage.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@$$(keep_if_changed)
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_SDC    := constraints/func.sdc
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk

# Synthesis reads a copy of the RTL, which the equivalence check reads too, so
# both see the same text.
define synthesize
	$(if $(RTL_FILES),,$(error no RTL files: design.json is missing or lists none))
	rm -rf $@ $(@D)/stages $(@D)/hints $(@D)/source
	mkdir -p $(@D)/source
	cp --parents $(RTL_FILES) $(@D)/source
	printf '$(@D)/source/%s\n' $(RTL_FILES) > $(@D)/rtl.f
	$(SYNTH) $(@D) $(@D)/rtl.f $(SYNTH_SDC) $(SYNTH_THREADS) $(1) > $(@D)/synth.log 2>&1
	$(call SYNTH_LOG_LINE,$(@D)/synth.log)
	cat $(@D)/summary.txt
endef

$(SYN_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_VERSION); echo $(PARAMETERS) $(SYNTH_LIBS); sha256sum $(SYNTH_INPUTS); } > $@.new
	@$(keep_if_changed)

$(SYN_DIR)/feu.v: $(SYN_DIR)/inputs.sha
	$(call synthesize,$(PARAMETERS))

$(SYN_DIR)/depth-%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_VERSION); echo QUEUE_DEPTH=$* $(SYNTH_LIBS); sha256sum $(SYNTH_INPUTS); } > $@.new
	@$(keep_if_changed)

$(SYN_DIR)/depth-%/feu.v: $(SYN_DIR)/depth-%/inputs.sha
	$(call synthesize,QUEUE_DEPTH=$*)

.PHONY: synth depths
synth: $(SYN_DIR)/feu.v

depths: $(foreach depth,$(DEPTHS),$(SYN_DIR)/depth-$(depth)/feu.v)
	@for depth in $(DEPTHS); do head -3 $(SYN_DIR)/depth-$$depth/summary.txt; done

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The layout stages, from floorplan to GDS, and the project's own checks come
# from these. They may set EQUIV_NETLIST to the last netlist that CI builds,
# FINAL_NETLIST to the routed one, EARLY_INPUT to the placed DEF, FLOW_RESULTS
# to the final results and CLEAN_DIRS to their folders.
include flow/flow.mk flow/route.mk flow/checks.mk flow/views.mk flow/eco.mk \
        flow/layout_config.mk flow/feu_sp.mk

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIV_NETLIST   ?= $(SYN_DIR)/feu.v
FINAL_NETLIST   ?= $(SYN_DIR)/feu.v
FINAL_EQUIV_DIR := $(BUILD)/equiv-final

# Stamp of a check's inputs and the check itself. Arguments: netlist, then
# the synthesis folder and RTL of the reference, by default release 1.0's.
equiv_inputs = { $(EQUIV_VERSION); echo $(PARAMETERS) $(1); \
                 sha256sum $(or $(2),$(SYN_DIR))/feu.v $(1) $(or $(3),$(RTL_FILES)) tools/equiv.sh tools/tools.mk; }
equiv_run    = $(EQUIV) $(1) $(or $(2),$(SYN_DIR))/hints $(@D) $(or $(2),$(SYN_DIR))/rtl.f $(PARAMETERS)

$(EQUIV_DIR)/inputs.sha: $(SYN_DIR)/feu.v $(EQUIV_NETLIST) FORCE
	@mkdir -p $(@D)
	@$(call equiv_inputs,$(EQUIV_NETLIST)) > $@.new
	@$(keep_if_changed)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	$(call equiv_run,$(EQUIV_NETLIST))
	cp $< $@

$(FINAL_EQUIV_DIR)/inputs.sha: $(SYN_DIR)/feu.v $(FINAL_NETLIST) FORCE
	@mkdir -p $(@D)
	@$(call equiv_inputs,$(FINAL_NETLIST)) > $@.new
	@$(keep_if_changed)

$(FINAL_EQUIV_DIR)/passed: $(FINAL_EQUIV_DIR)/inputs.sha
	rm -f $@
	$(call equiv_run,$(FINAL_NETLIST))
	cp $< $@

.PHONY: equiv equiv-final
equiv:       $(EQUIV_DIR)/passed
equiv-final: $(FINAL_EQUIV_DIR)/passed

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

EARLY_INPUT ?= $(SYN_DIR)/feu.v

.PHONY: bench early
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# Standard-cell power and area by group, from the instance power of a
# sign-off run with a power check (POWER_RUN), with the registers' clock
# pins split out. The split needs parasitics in SPEF: the run's own TT file
# where it kept one, else POWER_SPEF. The run's DEF splits the clock-tree
# leaves, the buffers that drive registers alone, from the rest of the tree.
POWER_RUN  ?= build/signoff/feu_lp
POWER_SPEF ?= $(POWER_RUN)/parasitics/TT.spef
POWER_DEF  ?= $(POWER_RUN)/layout/final.def

.PHONY: power-breakdown
power-breakdown:
	RUN=$(POWER_RUN) SPEF=$(POWER_SPEF) $(OPENROAD) -no_splash -no_init -threads 1 -exit \
	    scripts/register_clock_power.tcl > $(POWER_RUN)/register_clock_power.log 2>&1 \
	    || { tail -5 $(POWER_RUN)/register_clock_power.log; exit 1; }
	python3 scripts/power_groups.py $(POWER_RUN) --registers $(POWER_RUN)/register_clock_power.tsv \
	    --def $(POWER_DEF) > $(POWER_RUN)/power_breakdown.txt
	cat $(POWER_RUN)/power_breakdown.txt

# The rebuild, every own check, the whole sign-off and the views, each run
# whatever failed before, with a summary against signoff/pending.
include flow/signoff.mk

# -----------------------------------------------------------------------------
# Everything
# -----------------------------------------------------------------------------

# The configurations by the names of their sign-off files. make all and make
# signoff take those in CONFIGS (make signoff CONFIGS=feu_sp). The tape-out
# base is held to release 1.0's routed layout, so that is built for it too.
# Releases 1.1 to 1.3 are built from a patched copy that now holds release
# 1.4's changes as well, so they are built at their own commits.
ALL_CONFIGS      := feu feu_sp
RETIRED_CONFIGS  := feu_eco feu_1100 feu_lp
CONFIGS          ?= $(ALL_CONFIGS)
targets_feu       = synth $(FLOW_RESULTS) equiv equiv-final
targets_feu_sp    = $(ROUTE_DIR)/final.def sp sp-equiv

ifeq ($(strip $(CONFIGS)),)
$(error CONFIGS lists no configuration)
endif
ifneq ($(filter $(RETIRED_CONFIGS),$(CONFIGS)),)
$(error CONFIGS: $(filter $(RETIRED_CONFIGS),$(CONFIGS)) is built at its release commit, see the README)
endif
ifneq ($(filter-out $(ALL_CONFIGS),$(CONFIGS)),)
$(error CONFIGS: $(filter-out $(ALL_CONFIGS),$(CONFIGS)) is not one of $(ALL_CONFIGS))
endif

.PHONY: all clean
all: $(foreach config,$(CONFIGS),$(targets_$(config)))

clean:
	rm -rf $(SYN_DIR) $(EQUIV_DIR) $(FINAL_EQUIV_DIR) $(CLEAN_DIRS)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Model tests, the bench with its coverage and mutants, and the flow through
# placement with its floorplan check, equivalence of the placed netlist, the
# early sign-off and the own checks that need no clock tree. The tape-out
# base runs on the patched copy, and release 1.0's flow runs too, since its
# layout is the one the base is held to.
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-model ci-docs ci-release ci-sp
ci-model: eco-source
	python3 -m pytest -q -p no:cacheprovider model
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model

ci-docs:
	python3 scripts/check_docs.py doc/*.rst runs/*.rst tools/README.rst

ci-release: place check-floorplan equiv early check-slvt check-scan-shift check-xprop

ci-sp: eco-source check-eco-mutants sp-early sp-check-placed-floorplan sp-equiv-place
	signoff run $(SP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/sp -j 6
	$(MAKE) --no-print-directory sp-placed-checks

ci: ci-model ci-docs ci-sp ci-release
