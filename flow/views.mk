# -----------------------------------------------------------------------------
# views.mk
# Hand-off views of feu for chip integration
# -----------------------------------------------------------------------------

# The rules write the views of one layout, by default release 1.0's. The
# tape-out base's come from views-1.4 (flow/layout_rules.mk).
ROUTE_DIR           ?= build/route
VIEW_ROUTE_DIR      ?= $(ROUTE_DIR)
VIEWS_DIR           ?= build/views
RELEASE_VIEWS_DIR   ?= build/views-1.0
VIEW_CORNERS        := ss tt ff
VIEW_MODES          := func shift
VIEW_SDC_DIR        ?= constraints
VIEW_LIMITS         ?= signoff/feu.limits.toml
STA                 ?= sta
export VIEWS_DIR

# The views take the parasitics, and the bus plan its slack, from a whole
# sign-off run of the same layout, by default the one that make signoff
# writes. The run's name goes into the captions of the generated tables.
SIGNOFF_DIR         ?= build/signoff/feu
RELEASE_SIGNOFF_DIR ?= build/signoff/feu
HANDOFF_RUN         ?= $(SIGNOFF_DIR)
signed_spef      = $(SIGNOFF_DIR)/parasitics/$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1)))).spef

# The stand-alone constraints are timed against the project's at the corners
# that sign-off judges, and every port's slack must agree within this.
SLACK_CORNERS   := ss ff
SLACK_TOLERANCE := 0.5
SLACK_DIR       := $(VIEWS_DIR)/slack

VIEW_FILES      := $(VIEWS_DIR)/feu.lef \
                   $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/feu_$(corner).lib) \
                   $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/feu_$(mode)_$(corner).sdc)) \
                   $(VIEWS_DIR)/feu.v $(VIEWS_DIR)/feu.spef $(VIEWS_DIR)/feu.gds \
                   $(VIEWS_DIR)/feu_bus_plan.csv $(VIEWS_DIR)/feu_pins.csv $(VIEWS_DIR)/port_slack.rst

# The views read the layout that the sign-off judged and never rebuild it, so
# its files are named by absolute path, which no layout rule matches.
VIEW_LAYOUT     := $(abspath $(VIEW_ROUTE_DIR))

# Runs the view script for one view and shows the end of its log when it fails.
view_run = VIEW=$(1) ROUTE_DIR=$(VIEW_ROUTE_DIR) $(PNR) -no_init -exit flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
           || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }

# -----------------------------------------------------------------------------
# Signed-off layout and parasitics
# -----------------------------------------------------------------------------

$(SIGNOFF_DIR)/parasitics/%.spef:
	@echo "views: FAIL no signed-off parasitics $@ (set SIGNOFF_DIR to the folder of a whole sign-off run)"
	@exit 1

# The sign-off copies the routed DEF into its folder. The views are made only
# when that copy is the layout in VIEW_ROUTE_DIR, because a rebuilt layout
# with an older run's parasitics would give views of neither. The stamp
# changes with the layout and the run, and every view is made again then.
SIGNED_LAYOUT := $(VIEWS_DIR)/signed_layout.sha

$(SIGNED_LAYOUT): FORCE
	@mkdir -p $(@D)
	@cmp -s $(VIEW_LAYOUT)/final.def $(SIGNOFF_DIR)/layout/final.def \
	    || { echo "views: FAIL $(VIEW_ROUTE_DIR)/final.def is not the layout signed off in $(SIGNOFF_DIR)"; exit 1; }
	@{ sha256sum $(VIEW_ROUTE_DIR)/final.def; echo $(SIGNOFF_DIR); } > $@.new
	@$(keep_if_changed)

# -----------------------------------------------------------------------------
# Stand-alone constraints
# -----------------------------------------------------------------------------

# One timer session a mode and corner reads the project's constraints on the
# routed netlist and signed-off parasitics, writes them again with the clock
# insertion as numbers, and keeps each port's slack. It runs in the timer
# that the sign-off uses, and the stand-alone files are then timed in the
# plain timer. Arguments: mode, corner, SDC, slack table, file to write (or
# none), timer.
HANDOFF_WRITER := $(OPENROAD) -no_init -no_splash -threads 1 -exit
HANDOFF_READER := $(STA) -no_init -exit
handoff_sta = env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(VIEWS_DIR)/feu.v \
              HANDOFF_SPEF=$(call signed_spef,$(2)) HANDOFF_SDC=$(3) HANDOFF_SLACK=$(4) HANDOFF_OUTPUT=$(5) \
              $(6) scripts/handoff_sdc.tcl > $(4:.tsv=.log) 2>&1 \
              || { grep -h "^handoff_sdc: FAIL" $(4:.tsv=.log) || tail -20 $(4:.tsv=.log); exit 1; }

# A mode's constraints are VIEW_<mode>_SDC where set, else those of the
# mode in VIEW_SDC_DIR.
view_sdc = $(or $(VIEW_$(1)_SDC),$(VIEW_SDC_DIR)/$(1).sdc)

define standalone_sdc
$(VIEWS_DIR)/feu_$(1)_$(2).sdc: $(call view_sdc,$(1)) $(VIEWS_DIR)/feu.v $(call signed_spef,$(2)) \
                                $(SIGNED_LAYOUT) scripts/handoff_sdc.tcl
	@mkdir -p $(SLACK_DIR)
	$$(call handoff_sta,$(1),$(2),$(call view_sdc,$(1)),$(SLACK_DIR)/$(1)_$(2)_project.tsv,$$@,$(HANDOFF_WRITER))
	grep -h "^handoff_sdc:" $(SLACK_DIR)/$(1)_$(2)_project.log

$(SLACK_DIR)/$(1)_$(2)_project.tsv: $(VIEWS_DIR)/feu_$(1)_$(2).sdc ;

$(SLACK_DIR)/$(1)_$(2)_standalone.tsv: $(VIEWS_DIR)/feu_$(1)_$(2).sdc
	$$(call handoff_sta,$(1),$(2),$$<,$$@,,$(HANDOFF_READER))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call standalone_sdc,$(mode),$(corner)))))

SLACK_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(SLACK_CORNERS),$(mode)_$(corner)))

STANDALONE_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/feu_$(mode)_$(corner).sdc))

$(VIEWS_DIR)/port_slack.rst: $(foreach case,$(SLACK_CASES),$(SLACK_DIR)/$(case)_project.tsv \
                             $(SLACK_DIR)/$(case)_standalone.tsv) $(STANDALONE_SDC) scripts/port_slack.py
	python3 scripts/port_slack.py --folder $(SLACK_DIR) --cases $(SLACK_CASES) --sdc $(STANDALONE_SDC) \
	    --signoff $(SIGNOFF_DIR) \
	    --tolerance $(SLACK_TOLERANCE) --run $(HANDOFF_RUN) --csv $(VIEWS_DIR)/port_slack.csv --output $@ \
	    > $(SLACK_DIR)/port_slack.log || { grep -h "FAIL" $(SLACK_DIR)/port_slack.log; exit 1; }
	tail -1 $(SLACK_DIR)/port_slack.log

# -----------------------------------------------------------------------------
# Abstract and timing models
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$(VIEWS_DIR)/views.sha,flow/views.tcl $(ROUTE_INPUTS)))
$(VIEWS_DIR)/feu.lef: $(VIEW_LAYOUT)/final.odb $(SIGNED_LAYOUT) $(VIEWS_DIR)/views.sha
	@mkdir -p $(@D)
	$(call view_run,abstract)

# The driving cell names a slow-corner buffer, and the timing model would
# count it into every arc at every corner, so the model is written from the
# stand-alone constraints without it. The top sets the real drivers.
$(VIEWS_DIR)/model/func_%.sdc: $(VIEWS_DIR)/feu_func_%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

define timing_model
$(VIEWS_DIR)/feu_$(1).lib: $(VIEW_LAYOUT)/final.odb $(call signed_spef,$(1)) $(VIEWS_DIR)/model/func_$(1).sdc \
                           $(SIGNED_LAYOUT) $(VIEWS_DIR)/views.sha
	PNR_SDC=$(VIEWS_DIR)/model/func_$(1).sdc VIEW_SPEF=$(call signed_spef,$(1)) $$(call view_run,$(1))
	grep -h "^worst slack" $(VIEWS_DIR)/$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(corner))))

# -----------------------------------------------------------------------------
# Netlist, parasitics and layout
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/feu.v: $(VIEW_LAYOUT)/final.v $(SIGNED_LAYOUT)
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so the signed-off parasitics are
# the same at every corner.
$(VIEWS_DIR)/feu.spef: $(call signed_spef,ss) $(SIGNED_LAYOUT)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/feu.gds: $(VIEW_LAYOUT)/feu.gds $(SIGNED_LAYOUT)
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Pin map and bus plan
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/feu_pins.csv: $(VIEWS_DIR)/feu.lef flow/settings.tcl scripts/pin_map.py
	python3 scripts/pin_map.py --lef $< --settings flow/settings.tcl --run $(HANDOFF_RUN) \
	    --csv $@ --output $(VIEWS_DIR)/feu_pins.rst

# Repeaters are told from synthesized cells by name, so the bus plan needs the
# netlist that the layout started from, and the netlist of any cells that an
# ECO added.
VIEW_SYNTH_NETLIST ?= $(abspath $(SYN_DIR)/feu.v)
VIEW_ADDED_NETLIST ?=

$(VIEWS_DIR)/feu_bus_plan.csv: $(VIEW_LAYOUT)/final.odb $(VIEW_LAYOUT)/final.def $(VIEW_SYNTH_NETLIST) \
                               $(call signed_spef,ss) $(SIGNED_LAYOUT) scripts/bus_plan.tcl scripts/bus_plan.py
	@mkdir -p $(VIEWS_DIR)/bus_plan
	env CHECK_DB=$(VIEW_ROUTE_DIR)/final.odb CHECK_CORNERS=ss CHECK_TABLE=$(VIEWS_DIR)/bus_plan/buses.tsv \
	    CHECK_INSTANCES=$(VIEWS_DIR)/bus_plan/instances.txt CHECK_SPEF=$(VIEWS_DIR)/bus_plan/extracted.spef \
	    BUS_PLAN_SPEF=$(call signed_spef,ss) $(PNR) -no_init -exit scripts/bus_plan.tcl \
	    > $(VIEWS_DIR)/bus_plan/bus_plan.log 2>&1 \
	    || { grep -h "^bus_plan: FAIL" $(VIEWS_DIR)/bus_plan/bus_plan.log || tail -20 $(VIEWS_DIR)/bus_plan/bus_plan.log; exit 1; }
	python3 scripts/bus_plan.py --buses $(VIEWS_DIR)/bus_plan/buses.tsv \
	    --instances $(VIEWS_DIR)/bus_plan/instances.txt --def $(VIEW_ROUTE_DIR)/final.def \
	    --netlist $(VIEW_SYNTH_NETLIST) $(if $(VIEW_ADDED_NETLIST),--added-netlist $(VIEW_ADDED_NETLIST)) \
	    --database $(VIEW_ROUTE_DIR)/final.odb --routed \
	    --parasitics $(call signed_spef,ss) --run $(HANDOFF_RUN) \
	    --csv $@ --output $(VIEWS_DIR)/feu_bus_plan.rst > $(VIEWS_DIR)/bus_plan/table.log \
	    || { cat $(VIEWS_DIR)/bus_plan/table.log; exit 1; }
	tail -1 $(VIEWS_DIR)/bus_plan/table.log

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

.PHONY: views views-1.0
views: $(VIEW_FILES) scripts/check_views.py
	python3 scripts/check_views.py --views $(VIEWS_DIR) --settings flow/settings.tcl \
	    --limits $(VIEW_LIMITS) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

views-1.0:
	$(MAKE) --no-print-directory views VIEWS_DIR=$(RELEASE_VIEWS_DIR) VIEW_ROUTE_DIR=$(ROUTE_DIR) \
	    SIGNOFF_DIR=$(RELEASE_SIGNOFF_DIR) VIEW_ADDED_NETLIST=

CLEAN_DIRS   += $(VIEWS_DIR) $(RELEASE_VIEWS_DIR)
