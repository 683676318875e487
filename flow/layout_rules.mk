# -----------------------------------------------------------------------------
# layout_rules.mk
# Stage rules of one layout configuration
# -----------------------------------------------------------------------------

# Template of layout_config.mk, which puts the prefix of the configuration's
# variables for $(1) and that of its targets for $(2). It is never included.

$(1)_SYN_DIR        := $($(1)_DIR)/syn
$(1)_PNR_DIR        := $($(1)_DIR)/pnr
$(1)_ROUTE_DIR      := $($(1)_DIR)/route
$(1)_SETTINGS       := flow/settings.tcl $($(1)_FLOW)/settings.tcl
$(1)_ROUTE_INPUTS   := $(ROUTE_INPUTS) $($(1)_FLOW)/settings.tcl $($(1)_FLOW)/route_settings.tcl
$(1)_STAGE_SCRIPTS  ?=
$(1)_PLACE_SCRIPTS  ?=
$(1)_PLACE_OUTPUTS  ?=
$(1)_CTS_OUTPUTS    ?=
$(1)_SCAN_ORDER     ?= $($(1)_PNR_DIR)/scan_chains.txt
$(1)_EQUIV_DIR      ?=
$(1)_SHIFT_HOLD     ?=
$(1)_SPARE_TABLE    ?=

# -----------------------------------------------------------------------------
# Synthesis of the patched copy
# -----------------------------------------------------------------------------

$($(1)_SYN_DIR)/inputs.sha: $(ECO_SRC)/applied FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_VERSION); echo $(PARAMETERS) $(SYNTH_LIBS); \
	   sha256sum $(ECO_RTL_FILES) $($(1)_SDC) tools/synth.tcl tools/tools.mk; } > $@.new
	@$(keep_if_changed)

$($(1)_SYN_DIR)/feu.v: RTL_FILES = $(ECO_RTL_FILES)
$($(1)_SYN_DIR)/feu.v: SYNTH_SDC = $($(1)_SDC)
$($(1)_SYN_DIR)/feu.v: $($(1)_SYN_DIR)/inputs.sha
	$(call synthesize,$(PARAMETERS))

# -----------------------------------------------------------------------------
# Floorplan, power grid and placement
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$($(1)_PNR_DIR)/floorplan.sha,flow/floorplan.tcl flow/scan_swap.tcl $($(1)_SETTINGS)))
$($(1)_PNR_DIR)/floorplan.odb: $($(1)_SYN_DIR)/feu.v $($(1)_PNR_DIR)/floorplan.sha
	@mkdir -p $(@D)
	$(call layout_stage,$(1),flow/floorplan.tcl,$($(1)_PNR_DIR)/floorplan)

$(eval $(call content_stamp,$($(1)_PNR_DIR)/pdn.sha,flow/pdn.tcl $($(1)_SETTINGS)))
$($(1)_PNR_DIR)/pdn.odb: $($(1)_PNR_DIR)/floorplan.odb $($(1)_PNR_DIR)/pdn.sha
	$(call layout_stage,$(1),flow/pdn.tcl,$($(1)_PNR_DIR)/pdn)

$(eval $(call content_stamp,$($(1)_PNR_DIR)/place.sha,$(strip $($(1)_SDC) flow/place.tcl flow/scan_stitch.tcl $($(1)_SETTINGS) $($(1)_PLACE_SCRIPTS))))
$($(1)_PNR_DIR)/place.odb $($(1)_PNR_DIR)/place.def $($(1)_PNR_DIR)/place.v \
$($(1)_PNR_DIR)/scan_chains.txt $($(1)_PLACE_OUTPUTS) &: $($(1)_PNR_DIR)/pdn.odb $($(1)_PNR_DIR)/place.sha
	$(call layout_stage,$(1),flow/place.tcl,$($(1)_PNR_DIR)/place)
	grep -h "^worst slack\|^tns\|^place:" $($(1)_PNR_DIR)/place.log

# -----------------------------------------------------------------------------
# Clock tree, routing, ECO and finish
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$($(1)_ROUTE_DIR)/cts.sha,$(strip $($(1)_SDC) flow/cts.tcl flow/clock_skew.tcl $($(1)_ROUTE_INPUTS) $($(1)_STAGE_SCRIPTS))))
$($(1)_ROUTE_DIR)/cts.odb $($(1)_CTS_OUTPUTS) &: $($(1)_PNR_DIR)/place.odb $($(1)_ROUTE_DIR)/cts.sha
	@mkdir -p $(@D)
	$(call layout_stage,$(1),flow/cts.tcl,$($(1)_ROUTE_DIR)/cts)
	$(call layout_figures,$($(1)_ROUTE_DIR)/cts)

$(eval $(call content_stamp,$($(1)_ROUTE_DIR)/route.sha,$($(1)_SDC) flow/route.tcl flow/clock_skew.tcl $($(1)_ROUTE_INPUTS)))
$($(1)_ROUTE_DIR)/groute.odb: $($(1)_ROUTE_DIR)/cts.odb $($(1)_ROUTE_DIR)/route.sha
	$(call layout_stage,$(1),flow/route.tcl,$($(1)_ROUTE_DIR)/groute,ROUTE_STOP_AFTER=global)
	$(call layout_figures,$($(1)_ROUTE_DIR)/groute)

# The router writes congestion.rpt only where overflow is left, so it is no
# target here, or the stage would run again on every call.
$($(1)_ROUTE_DIR)/route.odb: $($(1)_ROUTE_DIR)/cts.odb $($(1)_ROUTE_DIR)/route.sha
	$(call layout_stage,$(1),flow/route.tcl,$($(1)_ROUTE_DIR)/route)
	$(call layout_figures,$($(1)_ROUTE_DIR)/route)

$(eval $(call content_stamp,$($(1)_ROUTE_DIR)/eco.sha,$(strip $($(1)_SDC) flow/eco.tcl flow/clock_skew.tcl $($(1)_ROUTE_INPUTS) $($(1)_STAGE_SCRIPTS))))
$($(1)_ROUTE_DIR)/eco.odb: $($(1)_ROUTE_DIR)/route.odb $($(1)_ROUTE_DIR)/eco.sha
	$(call layout_stage,$(1),flow/eco.tcl,$($(1)_ROUTE_DIR)/eco)
	$(call layout_figures,$($(1)_ROUTE_DIR)/eco)

# Where the configuration sets SHIFT_HOLD, hold is also repaired in shift
# mode, with its shift constraints, between the ECO and the finish.
ifneq ($($(1)_SHIFT_HOLD),)
$(1)_ROUTED_DB      := $($(1)_ROUTE_DIR)/shift_hold.odb
$(eval $(call content_stamp,$($(1)_ROUTE_DIR)/shift_hold.sha,$($(1)_SHIFT_SDC) flow/shift_hold.tcl $($(1)_ROUTE_INPUTS)))
$($(1)_ROUTE_DIR)/shift_hold.odb: $($(1)_ROUTE_DIR)/eco.odb $($(1)_ROUTE_DIR)/shift_hold.sha
	$(call layout_stage,$(1),flow/shift_hold.tcl,$($(1)_ROUTE_DIR)/shift_hold,PNR_SDC=$($(1)_SHIFT_SDC))
	$(call layout_figures,$($(1)_ROUTE_DIR)/shift_hold)
else
$(1)_ROUTED_DB      := $($(1)_ROUTE_DIR)/eco.odb
endif

$(eval $(call content_stamp,$($(1)_ROUTE_DIR)/finish.sha,$($(1)_SDC) flow/finish.tcl $($(1)_ROUTE_INPUTS)))
$($(1)_ROUTE_DIR)/final.odb $($(1)_ROUTE_DIR)/final.def $($(1)_ROUTE_DIR)/final.v &: \
        $($(1)_ROUTED_DB) $($(1)_ROUTE_DIR)/finish.sha
	$(call layout_stage,$(1),flow/finish.tcl,$($(1)_ROUTE_DIR)/finish,ROUTED_DB=$($(1)_ROUTED_DB))
	$(call layout_figures,$($(1)_ROUTE_DIR)/finish)

$($(1)_ROUTE_DIR)/feu.gds: $($(1)_ROUTE_DIR)/final.def $(ROUTE_DIR)/gds.sha
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	    -rd def=$($(1)_ROUTE_DIR)/final.def -rd gds=$@ -rd top=feu \
	    -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	    > $($(1)_ROUTE_DIR)/gds.log 2>&1 || { tail -20 $($(1)_ROUTE_DIR)/gds.log; exit 1; }
	tail -1 $($(1)_ROUTE_DIR)/gds.log

# -----------------------------------------------------------------------------
# Equivalence of the routed netlist
# -----------------------------------------------------------------------------

ifneq ($($(1)_EQUIV_DIR),)
$($(1)_EQUIV_DIR)/inputs.sha: $($(1)_SYN_DIR)/feu.v $($(1)_ROUTE_DIR)/final.v FORCE
	@mkdir -p $(@D)
	@$(call equiv_inputs,$($(1)_ROUTE_DIR)/final.v,$($(1)_SYN_DIR),$(ECO_RTL_FILES)) > $@.new
	@$(keep_if_changed)

$($(1)_EQUIV_DIR)/passed: $($(1)_EQUIV_DIR)/inputs.sha
	rm -f $@
	$(call equiv_run,$($(1)_ROUTE_DIR)/final.v,$($(1)_SYN_DIR))
	cp $< $@

.PHONY: $(2)-equiv
$(2)-equiv: $($(1)_EQUIV_DIR)/passed
endif

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

$($(1)_PNR_DIR)/place.png: $($(1)_PNR_DIR)/place.def $(PNR_DIR)/image.sha
	env PNR_DIR=$($(1)_PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui flow/image.tcl \
	    > $($(1)_PNR_DIR)/image.log 2>&1 || { tail -20 $($(1)_PNR_DIR)/image.log; exit 1; }

$($(1)_ROUTE_DIR)/route.png: $($(1)_ROUTE_DIR)/final.def $(ROUTE_DIR)/image.sha
	env ROUTE_DIR=$($(1)_ROUTE_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui flow/route_image.tcl \
	    > $($(1)_ROUTE_DIR)/route_image.log 2>&1 || { tail -20 $($(1)_ROUTE_DIR)/route_image.log; exit 1; }

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: $(2) $(2)-synth $(2)-place $(2)-cts $(2)-groute $(2)-route $(2)-finish $(2)-images $(2)-early
$(2)-synth:  $($(1)_SYN_DIR)/feu.v
$(2)-place:  $($(1)_PNR_DIR)/place.def
$(2)-cts:    $($(1)_ROUTE_DIR)/cts.odb
$(2)-groute: $($(1)_ROUTE_DIR)/groute.odb
$(2)-route:  $($(1)_ROUTE_DIR)/route.odb
$(2)-finish: $($(1)_ROUTE_DIR)/final.odb
$(2):        $($(1)_ROUTE_DIR)/feu.gds $($(1)_ROUTE_DIR)/final.v
$(2)-images: $($(1)_ROUTE_DIR)/route.png $($(1)_PNR_DIR)/place.png

$(2)-early: $($(1)_PNR_DIR)/place.def
	signoff run $($(1)_SIGNOFF_CONFIG) --early $($(1)_PNR_DIR)/place.def --out $($(1)_DIR)/early

# -----------------------------------------------------------------------------
# Own checks on the layout
# -----------------------------------------------------------------------------

# The inner runs of make get the configuration's files by name, so that a
# missing one fails and never falls back to release 1.0's.
$(1)_CHECK_DIR      := $($(1)_DIR)/checks
$(1)_MEASURE_DIR    := $($(1)_DIR)/measure
$(1)_CHECK_SETTINGS  = CHECK_DIR=$($(1)_CHECK_DIR) PNR_DIR=$($(1)_PNR_DIR) CHECK_ROUTE_DIR=$($(1)_ROUTE_DIR) \
                       CHECK_LAYOUT=$($(1)_ROUTE_DIR)/final CLOCK_DB=$($(1)_ROUTE_DIR)/final.odb \
                       SCAN_ORDER=$($(1)_SCAN_ORDER) CHECK_DESIGN=$($(1)_DESIGN) \
                       UNIT_FIGURES_DIR=$($(1)_MEASURE_DIR) PNR_NETLIST=$($(1)_SYN_DIR)/feu.v \
                       PNR_SDC=$($(1)_SDC) CLOCK_INSERTION_PS=$($(1)_CLOCK_INSERTION_PS) \
                       CLOCK_SKEW_PS=$($(1)_CLOCK_SKEW_PS) CHANNEL_DENSITY_PCT=$($(1)_CHANNEL_PCT) \
                       HOLD_BUFFER_TARGET=$($(1)_HOLD_TARGET) SHIFT_SDC=$($(1)_SHIFT_SDC) \
                       SPARE_RECORD=$($(1)_PNR_DIR)/spare_cells.txt

.PHONY: $(2)-checks
$(2)-checks:
	FLOW_GRADE=$($(1)_FLOW) $(MAKE) --no-print-directory checks $($(1)_CHECK_SETTINGS)

$(2)-check-%:
	FLOW_GRADE=$($(1)_FLOW) $(MAKE) --no-print-directory check-$* $($(1)_CHECK_SETTINGS)

# The hold buffers of the configuration's layout by stage (flow/checks.mk).
$(1)_HOLD_TRACE_STAGES := cts groute route eco $(if $($(1)_SHIFT_HOLD),shift_hold) final

.PHONY: $(2)-trace-hold-buffers
$(2)-trace-hold-buffers:
	FLOW_GRADE=$($(1)_FLOW) $(MAKE) --no-print-directory trace-hold-buffers $($(1)_CHECK_SETTINGS) \
	    HOLD_TRACE_STAGES="$($(1)_HOLD_TRACE_STAGES)"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The abstract must carry release 1.0's pins. Its pin map is written from
# that abstract and the same pin settings.
$(1)_VIEWS_DIR      := $(BUILD)/views-$($(1)_RELEASE)

.PHONY: views-$($(1)_RELEASE)
views-$($(1)_RELEASE):
	FLOW_GRADE=$($(1)_FLOW) $(MAKE) --no-print-directory views VIEWS_DIR=$($(1)_VIEWS_DIR) \
	    VIEW_ROUTE_DIR=$($(1)_ROUTE_DIR) SIGNOFF_DIR=$($(1)_SIGNOFF_DIR) VIEW_ADDED_NETLIST= \
	    VIEW_SYNTH_NETLIST=$(abspath $($(1)_SYN_DIR)/feu.v) VIEW_SDC_DIR=$($(1)_VIEW_SDC_DIR) VIEW_shift_SDC=$($(1)_SHIFT_SDC) \
	    VIEW_LIMITS=$($(1)_VIEW_LIMITS) PNR_SDC=$($(1)_SDC)
	python3 scripts/compare_pins.py --lef $($(1)_VIEWS_DIR)/feu.lef --reference $(ROUTE_DIR)/final.def
	cp $($(1)_SCAN_ORDER) $($(1)_VIEWS_DIR)/feu_scan_chains.txt
	$(if $($(1)_SPARE_TABLE),python3 scripts/spare_table.py --def $($(1)_ROUTE_DIR)/final.def \
	    --record $($(1)_PNR_DIR)/spare_cells.txt --lef $(CHECK_LEFS) \
	    --csv $($(1)_VIEWS_DIR)/feu_spare_cells.csv --rst $($(1)_VIEWS_DIR)/feu_spare_cells.rst)

# The configuration's section of the integration notes includes these
# tables and its picture, which are copied from its signed-off layout and
# committed.
.PHONY: doc-views-$($(1)_RELEASE) doc-images-$($(1)_RELEASE)
doc-views-$($(1)_RELEASE): views-$($(1)_RELEASE)
	cp $($(1)_VIEWS_DIR)/feu_bus_plan.rst doc/bus_plan_$($(1)_DOC_NAME).rst
	cp $($(1)_VIEWS_DIR)/port_slack.rst doc/port_slack_$($(1)_DOC_NAME).rst

doc-images-$($(1)_RELEASE): $($(1)_ROUTE_DIR)/route.png
	convert $($(1)_ROUTE_DIR)/route.png -resize 450x -strip doc/images/routed_$($(1)_DOC_NAME).png

CLEAN_DIRS += $($(1)_DIR) $($(1)_VIEWS_DIR)
