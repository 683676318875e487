# -----------------------------------------------------------------------------
# route.mk
# Layout stages of feu: clock tree, routing, finish, GDS
# -----------------------------------------------------------------------------

PNR_DIR      ?= build/pnr
PNR_SDC      ?= constraints/func.sdc
ROUTE_DIR    ?= build/route
ROUTE_INPUTS := flow/route_settings.tcl flow/settings.tcl
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
export ROUTE_DIR

# Runs a stage script and shows the end of its log when it fails.
route_stage = $(PNR) -no_init -exit $(1) > $(ROUTE_DIR)/$(2).log 2>&1 \
              || { tail -20 $(ROUTE_DIR)/$(2).log; exit 1; }
route_figures = grep -h "^[a-z ]*: setup SS\|^[a-z ]*: [0-9]* s$$\|^[a-z ]*route: [0-9]* violations" $(ROUTE_DIR)/$(1).log || true

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$(ROUTE_DIR)/cts.sha,$(PNR_SDC) flow/cts.tcl flow/clock_skew.tcl $(ROUTE_INPUTS)))
$(ROUTE_DIR)/cts.odb: $(PNR_DIR)/place.odb $(ROUTE_DIR)/cts.sha
	@mkdir -p $(@D)
	$(call route_stage,flow/cts.tcl,cts)
	$(call route_figures,cts)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# groute stops after global routing and its repair, to judge settings there.
$(eval $(call content_stamp,$(ROUTE_DIR)/route.sha,$(PNR_SDC) flow/route.tcl flow/clock_skew.tcl $(ROUTE_INPUTS)))
$(ROUTE_DIR)/groute.odb: $(ROUTE_DIR)/cts.odb $(ROUTE_DIR)/route.sha
	ROUTE_STOP_AFTER=global $(call route_stage,flow/route.tcl,groute)
	$(call route_figures,groute)

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/cts.odb $(ROUTE_DIR)/route.sha
	$(call route_stage,flow/route.tcl,route)
	$(call route_figures,route)

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Timing repair on the routed and extracted design, on the way to the finish.
# ECO=0 finishes from the routed database without it.
$(eval $(call content_stamp,$(ROUTE_DIR)/eco.sha,$(PNR_SDC) flow/eco.tcl flow/clock_skew.tcl $(ROUTE_INPUTS)))
$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/route.odb $(ROUTE_DIR)/eco.sha
	$(call route_stage,flow/eco.tcl,eco)
	$(call route_figures,eco)

ECO          ?= 1
FINISH_INPUT := $(if $(filter 1,$(ECO)),$(ROUTE_DIR)/eco.odb,$(ROUTE_DIR)/route.odb)

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------

# One run writes the database, DEF and netlist, so that the GDS and the
# equivalence check are redone whenever the layout changes.
$(eval $(call content_stamp,$(ROUTE_DIR)/finish.sha,$(PNR_SDC) flow/finish.tcl $(ROUTE_INPUTS)))
$(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.v &: $(FINISH_INPUT) $(ROUTE_DIR)/finish.sha
	ROUTED_DB=$(FINISH_INPUT) $(call route_stage,flow/finish.tcl,finish)
	$(call route_figures,finish)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef
CELL_GDS  := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call content_stamp,$(ROUTE_DIR)/gds.sha,flow/merge_gds.py))
$(ROUTE_DIR)/feu.gds: $(ROUTE_DIR)/final.def $(ROUTE_DIR)/gds.sha
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	    -rd def=$(ROUTE_DIR)/final.def -rd gds=$@ -rd top=feu \
	    -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	    > $(ROUTE_DIR)/gds.log 2>&1 || { tail -20 $(ROUTE_DIR)/gds.log; exit 1; }
	tail -1 $(ROUTE_DIR)/gds.log

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$(ROUTE_DIR)/image.sha,flow/route_image.tcl))
$(ROUTE_DIR)/route.png: $(ROUTE_DIR)/final.def $(ROUTE_DIR)/image.sha
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui flow/route_image.tcl \
	    > $(ROUTE_DIR)/route_image.log 2>&1 || { tail -20 $(ROUTE_DIR)/route_image.log; exit 1; }

# The pictures in doc/images are small copies of these, made with
# ImageMagick, because the viewer leaves out cells that are under a pixel.
.PHONY: doc-images
doc-images: $(ROUTE_DIR)/route.png $(PNR_DIR)/place.png
	convert $(ROUTE_DIR)/route.png -resize 450x -strip doc/images/routed.png
	convert $(PNR_DIR)/place.png -resize 450x -strip doc/images/placed.png

.PHONY: cts groute route eco finish gds route-image
cts:         $(ROUTE_DIR)/cts.odb
groute:      $(ROUTE_DIR)/groute.odb
route:       $(ROUTE_DIR)/route.odb
eco:         $(ROUTE_DIR)/eco.odb
finish:      $(ROUTE_DIR)/final.odb
gds:         $(ROUTE_DIR)/feu.gds
route-image: $(ROUTE_DIR)/route.png

FINAL_NETLIST ?= $(ROUTE_DIR)/final.v
FLOW_RESULTS  += $(ROUTE_DIR)/feu.gds $(ROUTE_DIR)/final.v
CLEAN_DIRS    += $(ROUTE_DIR)
