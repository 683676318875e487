# -----------------------------------------------------------------------------
# feu_1100.mk
# Release 1.2: the 1.1 GHz speed grade of release 1.1
# -----------------------------------------------------------------------------

# The grade is laid out afresh from the patched copy of release 1.1, with its
# own constraints and settings and in a build folder of its own. The stage
# scripts are release 1.0's; FLOW_GRADE points them at the grade's settings.
GRADE_DIR            := $(BUILD)/feu_1100
GRADE_FLOW           := flow/feu_1100
GRADE_SDC            := constraints/feu_1100/func.sdc
GRADE_SHIFT_SDC      := constraints/feu_1100/shift.sdc
GRADE_DESIGN         := design_feu_1100.json
GRADE_SIGNOFF_CONFIG := signoff/feu_1100.toml
GRADE_SYN_DIR        := $(GRADE_DIR)/syn
GRADE_PNR_DIR        := $(GRADE_DIR)/pnr
GRADE_ROUTE_DIR      := $(GRADE_DIR)/route
GRADE_SETTINGS       := flow/settings.tcl $(GRADE_FLOW)/settings.tcl
GRADE_ROUTE_INPUTS   := $(ROUTE_INPUTS) $(GRADE_FLOW)/settings.tcl $(GRADE_FLOW)/route_settings.tcl

grade_env   = env PNR_DIR=$(GRADE_PNR_DIR) PNR_NETLIST=$(GRADE_SYN_DIR)/feu.v PNR_SDC=$(GRADE_SDC) \
              ROUTE_DIR=$(GRADE_ROUTE_DIR) FLOW_GRADE=$(GRADE_FLOW)

# Runs a stage script into its log. Arguments: script, log without .log,
# further NAME=VALUE settings.
grade_stage = $(grade_env) $(3) $(PNR) -no_init -exit $(1) > $(2).log 2>&1 \
              || { tail -20 $(2).log; exit 1; }
grade_figures = grep -h "^[a-z ]*: setup SS\|^[a-z ]*: [0-9]* s$$\|^[a-z ]*route: [0-9]* violations" $(1).log || true

# -----------------------------------------------------------------------------
# Synthesis at the grade's clock
# -----------------------------------------------------------------------------

$(GRADE_SYN_DIR)/inputs.sha: $(ECO_SRC)/applied FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_VERSION); echo $(PARAMETERS) $(SYNTH_LIBS); \
	   sha256sum $(ECO_RTL_FILES) $(GRADE_SDC) tools/synth.tcl tools/tools.mk; } > $@.new
	@$(keep_if_changed)

$(GRADE_SYN_DIR)/feu.v: RTL_FILES = $(ECO_RTL_FILES)
$(GRADE_SYN_DIR)/feu.v: SYNTH_SDC = $(GRADE_SDC)
$(GRADE_SYN_DIR)/feu.v: $(GRADE_SYN_DIR)/inputs.sha
	$(call synthesize,$(PARAMETERS))

# -----------------------------------------------------------------------------
# Floorplan, power grid and placement
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$(GRADE_PNR_DIR)/floorplan.sha,flow/floorplan.tcl flow/scan_swap.tcl $(GRADE_SETTINGS)))
$(GRADE_PNR_DIR)/floorplan.odb: $(GRADE_SYN_DIR)/feu.v $(GRADE_PNR_DIR)/floorplan.sha
	@mkdir -p $(@D)
	$(call grade_stage,flow/floorplan.tcl,$(GRADE_PNR_DIR)/floorplan)

$(eval $(call content_stamp,$(GRADE_PNR_DIR)/pdn.sha,flow/pdn.tcl $(GRADE_SETTINGS)))
$(GRADE_PNR_DIR)/pdn.odb: $(GRADE_PNR_DIR)/floorplan.odb $(GRADE_PNR_DIR)/pdn.sha
	$(call grade_stage,flow/pdn.tcl,$(GRADE_PNR_DIR)/pdn)

$(eval $(call content_stamp,$(GRADE_PNR_DIR)/place.sha,$(GRADE_SDC) flow/place.tcl flow/scan_stitch.tcl $(GRADE_SETTINGS)))
$(GRADE_PNR_DIR)/place.odb $(GRADE_PNR_DIR)/place.def $(GRADE_PNR_DIR)/place.v \
$(GRADE_PNR_DIR)/scan_chains.txt &: $(GRADE_PNR_DIR)/pdn.odb $(GRADE_PNR_DIR)/place.sha
	$(call grade_stage,flow/place.tcl,$(GRADE_PNR_DIR)/place)
	grep -h "^worst slack\|^tns\|^place:" $(GRADE_PNR_DIR)/place.log

# -----------------------------------------------------------------------------
# Clock tree, routing, ECO and finish
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$(GRADE_ROUTE_DIR)/cts.sha,$(GRADE_SDC) flow/cts.tcl $(GRADE_ROUTE_INPUTS)))
$(GRADE_ROUTE_DIR)/cts.odb: $(GRADE_PNR_DIR)/place.odb $(GRADE_ROUTE_DIR)/cts.sha
	@mkdir -p $(@D)
	$(call grade_stage,flow/cts.tcl,$(GRADE_ROUTE_DIR)/cts)
	$(call grade_figures,$(GRADE_ROUTE_DIR)/cts)

$(eval $(call content_stamp,$(GRADE_ROUTE_DIR)/route.sha,$(GRADE_SDC) flow/route.tcl $(GRADE_ROUTE_INPUTS)))
$(GRADE_ROUTE_DIR)/groute.odb: $(GRADE_ROUTE_DIR)/cts.odb $(GRADE_ROUTE_DIR)/route.sha
	$(call grade_stage,flow/route.tcl,$(GRADE_ROUTE_DIR)/groute,ROUTE_STOP_AFTER=global)
	$(call grade_figures,$(GRADE_ROUTE_DIR)/groute)

$(GRADE_ROUTE_DIR)/route.odb $(GRADE_ROUTE_DIR)/congestion.rpt &: $(GRADE_ROUTE_DIR)/cts.odb $(GRADE_ROUTE_DIR)/route.sha
	$(call grade_stage,flow/route.tcl,$(GRADE_ROUTE_DIR)/route)
	$(call grade_figures,$(GRADE_ROUTE_DIR)/route)

$(eval $(call content_stamp,$(GRADE_ROUTE_DIR)/eco.sha,$(GRADE_SDC) flow/eco.tcl $(GRADE_ROUTE_INPUTS)))
$(GRADE_ROUTE_DIR)/eco.odb: $(GRADE_ROUTE_DIR)/route.odb $(GRADE_ROUTE_DIR)/eco.sha
	$(call grade_stage,flow/eco.tcl,$(GRADE_ROUTE_DIR)/eco)
	$(call grade_figures,$(GRADE_ROUTE_DIR)/eco)

$(eval $(call content_stamp,$(GRADE_ROUTE_DIR)/finish.sha,$(GRADE_SDC) flow/finish.tcl $(GRADE_ROUTE_INPUTS)))
$(GRADE_ROUTE_DIR)/final.odb $(GRADE_ROUTE_DIR)/final.def $(GRADE_ROUTE_DIR)/final.v &: \
        $(GRADE_ROUTE_DIR)/eco.odb $(GRADE_ROUTE_DIR)/finish.sha
	$(call grade_stage,flow/finish.tcl,$(GRADE_ROUTE_DIR)/finish,ROUTED_DB=$(GRADE_ROUTE_DIR)/eco.odb)
	$(call grade_figures,$(GRADE_ROUTE_DIR)/finish)

$(GRADE_ROUTE_DIR)/feu.gds: $(GRADE_ROUTE_DIR)/final.def $(ROUTE_DIR)/gds.sha
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	    -rd def=$(GRADE_ROUTE_DIR)/final.def -rd gds=$@ -rd top=feu \
	    -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	    > $(GRADE_ROUTE_DIR)/gds.log 2>&1 || { tail -20 $(GRADE_ROUTE_DIR)/gds.log; exit 1; }
	tail -1 $(GRADE_ROUTE_DIR)/gds.log

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

$(GRADE_PNR_DIR)/place.png: $(GRADE_PNR_DIR)/place.def $(PNR_DIR)/image.sha
	env PNR_DIR=$(GRADE_PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui flow/image.tcl \
	    > $(GRADE_PNR_DIR)/image.log 2>&1 || { tail -20 $(GRADE_PNR_DIR)/image.log; exit 1; }

$(GRADE_ROUTE_DIR)/route.png: $(GRADE_ROUTE_DIR)/final.def $(ROUTE_DIR)/image.sha
	env ROUTE_DIR=$(GRADE_ROUTE_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui flow/route_image.tcl \
	    > $(GRADE_ROUTE_DIR)/route_image.log 2>&1 || { tail -20 $(GRADE_ROUTE_DIR)/route_image.log; exit 1; }

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: grade grade-synth grade-place grade-cts grade-groute grade-route grade-finish grade-images grade-early
grade-synth:  $(GRADE_SYN_DIR)/feu.v
grade-place:  $(GRADE_PNR_DIR)/place.def
grade-cts:    $(GRADE_ROUTE_DIR)/cts.odb
grade-groute: $(GRADE_ROUTE_DIR)/groute.odb
grade-route:  $(GRADE_ROUTE_DIR)/route.odb
grade-finish: $(GRADE_ROUTE_DIR)/final.odb
grade:        $(GRADE_ROUTE_DIR)/feu.gds $(GRADE_ROUTE_DIR)/final.v
grade-images: $(GRADE_ROUTE_DIR)/route.png $(GRADE_PNR_DIR)/place.png

grade-early: $(GRADE_PNR_DIR)/place.def
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_PNR_DIR)/place.def --out $(GRADE_DIR)/early

CLEAN_DIRS += $(GRADE_DIR)

# -----------------------------------------------------------------------------
# Own checks on the grade's layout
# -----------------------------------------------------------------------------

# The clock bounds are those of the plan for the grade, which keeps release
# 1.0's, and the channels are held to the grade's placement density. The
# inner runs of make get the grade's files by name, so that a missing one
# fails and never falls back to release 1.0's.
GRADE_CHECK_DIR      := $(GRADE_DIR)/checks
GRADE_MEASURE_DIR    := $(GRADE_DIR)/measure
GRADE_CLOCK_INSERTION_PS := 300
GRADE_CLOCK_SKEW_PS      := 40
GRADE_CHANNEL_PCT        := 50
GRADE_CHECK_SETTINGS  = CHECK_DIR=$(GRADE_CHECK_DIR) PNR_DIR=$(GRADE_PNR_DIR) CHECK_ROUTE_DIR=$(GRADE_ROUTE_DIR) \
                        CHECK_LAYOUT=$(GRADE_ROUTE_DIR)/final CLOCK_DB=$(GRADE_ROUTE_DIR)/final.odb \
                        SCAN_ORDER=$(GRADE_PNR_DIR)/scan_chains.txt CHECK_DESIGN=$(GRADE_DESIGN) \
                        UNIT_FIGURES_DIR=$(GRADE_MEASURE_DIR) PNR_NETLIST=$(GRADE_SYN_DIR)/feu.v \
                        PNR_SDC=$(GRADE_SDC) CLOCK_INSERTION_PS=$(GRADE_CLOCK_INSERTION_PS) \
                        CLOCK_SKEW_PS=$(GRADE_CLOCK_SKEW_PS) CHANNEL_DENSITY_PCT=$(GRADE_CHANNEL_PCT)

.PHONY: grade-checks
grade-checks:
	FLOW_GRADE=$(GRADE_FLOW) $(MAKE) --no-print-directory checks $(GRADE_CHECK_SETTINGS)

grade-check-%:
	FLOW_GRADE=$(GRADE_FLOW) $(MAKE) --no-print-directory check-$* $(GRADE_CHECK_SETTINGS)

# -----------------------------------------------------------------------------
# Views of the grade
# -----------------------------------------------------------------------------

GRADE_VIEWS_DIR   := $(BUILD)/views-1.2
GRADE_SIGNOFF_DIR ?= build/signoff/feu_1100

# The grade's abstract must carry release 1.0's pins. Its pin map is written
# from that abstract and the same pin settings.
.PHONY: views-1.2
views-1.2:
	FLOW_GRADE=$(GRADE_FLOW) $(MAKE) --no-print-directory views VIEWS_DIR=$(GRADE_VIEWS_DIR) \
	    VIEW_ROUTE_DIR=$(GRADE_ROUTE_DIR) SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) VIEW_ADDED_NETLIST= \
	    VIEW_SYNTH_NETLIST=$(abspath $(GRADE_SYN_DIR)/feu.v) VIEW_SDC_DIR=constraints/feu_1100 \
	    VIEW_LIMITS=signoff/feu_1100.limits.toml PNR_SDC=$(GRADE_SDC)
	python3 scripts/compare_pins.py --lef $(GRADE_VIEWS_DIR)/feu.lef --reference $(ROUTE_DIR)/final.def

CLEAN_DIRS += $(GRADE_VIEWS_DIR)

# The grade's section of the integration notes includes these tables, which
# are copied from the views of its signed-off layout and committed.
.PHONY: doc-views-1.2
doc-views-1.2: views-1.2
	cp $(GRADE_VIEWS_DIR)/feu_bus_plan.rst doc/bus_plan_1100.rst
	cp $(GRADE_VIEWS_DIR)/port_slack.rst doc/port_slack_1100.rst

# The grade's picture in doc/images, made as make doc-images makes release
# 1.0's.
.PHONY: doc-images-1.2
doc-images-1.2: $(GRADE_ROUTE_DIR)/route.png
	convert $(GRADE_ROUTE_DIR)/route.png -resize 450x -strip doc/images/routed_1100.png
