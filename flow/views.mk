# -----------------------------------------------------------------------------
# views.mk
# Hand-off views of feu for chip integration
# -----------------------------------------------------------------------------

ROUTE_DIR    ?= build/route
VIEWS_DIR    ?= build/views
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
export VIEWS_DIR

VIEW_FILES   := $(VIEWS_DIR)/feu.lef \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/feu_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/feu_$(mode).sdc) \
                $(VIEWS_DIR)/feu.v $(VIEWS_DIR)/feu.spef $(VIEWS_DIR)/feu.gds

# Runs the view script for one view and shows the end of its log when it fails.
view_run = VIEW=$(1) $(PNR) -no_init -exit flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
           || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The driving cell names a slow-corner buffer, and the timing model would
# count it into every arc at every corner, so the views' SDC goes without it.
# The top sets the real drivers.
$(VIEWS_DIR)/feu_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# -----------------------------------------------------------------------------
# Abstract and timing models
# -----------------------------------------------------------------------------

# The finish run writes the SPEF after the database.
$(ROUTE_DIR)/final.spef: $(ROUTE_DIR)/final.odb ;

$(eval $(call content_stamp,$(VIEWS_DIR)/views.sha,flow/views.tcl $(ROUTE_INPUTS)))
$(VIEWS_DIR)/feu.lef: $(ROUTE_DIR)/final.odb $(VIEWS_DIR)/views.sha
	@mkdir -p $(@D)
	$(call view_run,abstract)

$(VIEWS_DIR)/feu_%.lib: $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef $(VIEWS_DIR)/feu_func.sdc \
                        $(VIEWS_DIR)/views.sha
	PNR_SDC=$(VIEWS_DIR)/feu_func.sdc $(call view_run,$*)
	grep -h "^worst slack" $(VIEWS_DIR)/$*.log

# -----------------------------------------------------------------------------
# Netlist, parasitics and layout
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/feu.v: $(ROUTE_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/feu.spef: $(ROUTE_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/feu.gds: $(ROUTE_DIR)/feu.gds
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

.PHONY: views
views: $(VIEW_FILES) scripts/check_views.py
	python3 scripts/check_views.py --views $(VIEWS_DIR) --settings flow/settings.tcl \
	    --constraints constraints --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

FLOW_RESULTS += views
CLEAN_DIRS   += $(VIEWS_DIR)
