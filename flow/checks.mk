# -----------------------------------------------------------------------------
# checks.mk
# Project checks beside sign-off
# -----------------------------------------------------------------------------

CHECK_DIR       ?= build/checks
PNR_DIR         ?= build/pnr
ROUTE_DIR       ?= build/route
CHECK_ROUTE_DIR ?= $(ROUTE_DIR)
PNR_NETLIST     ?= build/syn/feu.v
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
CHECK_TIMEOUT   ?= 900

# The checks read the latest layout: the finished one once it exists, the
# placed one before. The clock report needs a tree, so it starts at CTS.
ifneq ($(wildcard $(CHECK_ROUTE_DIR)/final.odb),)
CHECK_LAYOUT    ?= $(CHECK_ROUTE_DIR)/final
CLOCK_DB        ?= $(CHECK_ROUTE_DIR)/final.odb
else
CHECK_LAYOUT    ?= $(PNR_DIR)/place
CLOCK_DB        ?= $(CHECK_ROUTE_DIR)/cts.odb
endif
SCAN_ORDER      ?= $(PNR_DIR)/scan_chains.txt

# -----------------------------------------------------------------------------
# Models and views
# -----------------------------------------------------------------------------

CHECK_DESIGN   ?= design.json
MACRO_MODELS   := tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv

# Files of the design's RTL or bench list. Argument: rtl or bench.
design_files    = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                      print(*(design["bench"] if sys.argv[2] == "bench" else design)["files"])' \
                      $(CHECK_DESIGN) $(1) 2>/dev/null)

# The testbench is the bench list without the macro models, which every
# simulation adds itself.
ifndef CHECK_RTL
CHECK_RTL      := $(call design_files,rtl)
endif
ifndef CHECK_BENCH
CHECK_BENCH    := $(filter-out $(MACRO_MODELS),$(call design_files,bench))
endif
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(foreach group,INVBUF SIMPLE AO OA,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_LEFS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

SLVT_LIMIT_PCT      := 28
CLOCK_BOUND_CORNER  := ss
CLOCK_INSERTION_PS  := 300
CLOCK_SKEW_PS       := 40

# -----------------------------------------------------------------------------
# Check runner
# -----------------------------------------------------------------------------

# Runs a check into its log and passes only when the log holds the check's
# own line for success, so that a crash or a time-out fails. Arguments: check
# name, log file, command, success line, lines to show.
define run_check
	@mkdir -p $(dir $(2))
	@timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1; status=$$?; \
	grep -h -e "$(5)" -e "^$(1): FAIL" $(2); \
	if [ $$status -ne 0 ] || ! grep -q "$(4)" $(2); then \
	    grep -q "^$(1): FAIL" $(2) || tail -20 $(2); \
	    echo "$(1): FAIL exit status $$status, see $(2)"; \
	    exit 1; \
	fi
endef

require_variable = $(if $($(1)),,$(error $(1) is not set; tools/tools.mk should define it))
require_files    = $(if $($(1)),,$(error $(1) is empty: $(CHECK_DESIGN) is missing or lists no files))

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

SCAN_DIR := $(CHECK_DIR)/scan_shift

.PHONY: check-scan-shift
check-scan-shift:
	$(call require_variable,SIM_FOUR_STATE)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(CHECK_LAYOUT).v --order $(SCAN_ORDER) --lef $(CHECK_LEFS) \
	    --models $(CELL_MODELS) $(MACRO_MODELS) --output $(SCAN_DIR)
	printf '%s\n' $(SCAN_DIR)/scan_chain_pkg.sv tests/scan_shift_tb.sv $(SCAN_DIR)/netlist.v \
	    $(CELL_MODELS) $(MACRO_MODELS) > $(SCAN_DIR)/files.f
	$(call run_check,scan_shift,$(SCAN_DIR)/simulation.log,$(call SIM_FOUR_STATE,$(SCAN_DIR)/files.f,scan_shift_tb),^scan_shift: PASS,^chain \|^scan_shift: PASS)

# -----------------------------------------------------------------------------
# Unknowns after reset
# -----------------------------------------------------------------------------

XPROP_DIR := $(CHECK_DIR)/xprop

# The RTL instantiates the kit's clock-gate cell, whose model comes from the
# kit's sequential cells.
.PHONY: check-xprop
check-xprop:
	$(call require_variable,SIM_FOUR_STATE)
	$(call require_files,CHECK_RTL)
	@mkdir -p $(XPROP_DIR)
	printf '%s\n' $(CHECK_RTL) $(MACRO_MODELS) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    tests/xprop_tb.sv > $(XPROP_DIR)/files.f
	$(call run_check,xprop,$(XPROP_DIR)/simulation.log,$(call SIM_FOUR_STATE,$(XPROP_DIR)/files.f,xprop_tb),^xprop: PASS,^xprop: PASS)

# -----------------------------------------------------------------------------
# Latencies
# -----------------------------------------------------------------------------

LATENCY_DIR  := $(CHECK_DIR)/latency
LATENCY_ARGS ?= +remote_latency_max=7 +sweep_latency_max=6

# The testbench's latency run on the RTL, which fails when the worst remote
# or sweep latency it sees is over its bound.
.PHONY: check-latency
check-latency:
	$(call require_variable,SIM_FOUR_STATE)
	$(call require_files,CHECK_RTL)
	$(call require_files,CHECK_BENCH)
	@mkdir -p $(LATENCY_DIR)
	printf '%s\n' $(CHECK_RTL) $(MACRO_MODELS) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(CHECK_BENCH) > $(LATENCY_DIR)/files.f
	$(call run_check,latency,$(LATENCY_DIR)/simulation.log,\
	    $(call SIM_FOUR_STATE,$(LATENCY_DIR)/files.f,feu_tb) +test=latency $(LATENCY_ARGS),^BENCH PASS,^FIGURE\|^BENCH PASS\|exceeds)

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

.PHONY: check-slvt
check-slvt:
	python3 scripts/slvt_share.py $(CHECK_LAYOUT).def --limit $(SLVT_LIMIT_PCT)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

.PHONY: check-clock-report
check-clock-report:
	$(call require_variable,PNR)
	$(call run_check,clock_report,$(CHECK_DIR)/clock_report.log,\
	    env CHECK_DB=$(CLOCK_DB) CHECK_CORNERS="ss tt" CHECK_REPORT=$(CHECK_DIR)/clock_report.rst \
	    CHECK_SPEF=$(CHECK_DIR)/clock_report.spef CHECK_BOUND_CORNER=$(CLOCK_BOUND_CORNER) \
	    CHECK_MAX_INSERTION_PS=$(CLOCK_INSERTION_PS) CHECK_MAX_SKEW_PS=$(CLOCK_SKEW_PS) \
	    $(PNR) -no_init -exit scripts/clock_report.tcl,^clock_report: PASS,^clock_report: PASS)
	@cat $(CHECK_DIR)/clock_report.rst

# -----------------------------------------------------------------------------
# Bus plan
# -----------------------------------------------------------------------------

# Repeaters are told from synthesized cells by name, so the bus plan needs the
# netlist that the layout started from.
BUS_PLAN_NETLIST ?= $(PNR_NETLIST)
BUS_PLAN_ADDED   ?=

.PHONY: check-bus-plan
check-bus-plan:
	$(call require_variable,PNR)
	$(call run_check,bus_plan,$(CHECK_DIR)/bus_plan.log,\
	    env CHECK_DB=$(CHECK_LAYOUT).odb CHECK_CORNERS=ss CHECK_TABLE=$(CHECK_DIR)/bus_plan.tsv \
	    CHECK_INSTANCES=$(CHECK_DIR)/bus_plan_instances.txt CHECK_SPEF=$(CHECK_DIR)/bus_plan.spef \
	    $(PNR) -no_init -exit scripts/bus_plan.tcl,^bus_plan: read,^bus_plan: read)
	python3 scripts/bus_plan.py --buses $(CHECK_DIR)/bus_plan.tsv \
	    --instances $(CHECK_DIR)/bus_plan_instances.txt --def $(CHECK_LAYOUT).def \
	    --netlist $(BUS_PLAN_NETLIST) $(if $(BUS_PLAN_ADDED),--added-netlist $(BUS_PLAN_ADDED)) \
	    --database $(CHECK_LAYOUT).odb --output $(CHECK_DIR)/bus_plan.rst

# -----------------------------------------------------------------------------
# Floorplan of the latest layout
# -----------------------------------------------------------------------------

# The floorplan check of flow.mk, on the latest layout and without building
# it. On the routed design it also holds utilization to the repair limit.
.PHONY: check-layout-floorplan
check-layout-floorplan:
	$(call run_check,check_floorplan,$(CHECK_DIR)/floorplan.log,\
	    env CHECK_DEF=$(CHECK_LAYOUT).def \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl,^check_floorplan: PASS,^FAIL \|utilization\|^check_floorplan: PASS)

# -----------------------------------------------------------------------------
# Cells per unit, channel density and hold buffers
# -----------------------------------------------------------------------------

UNIT_FIGURES_DIR    ?= build/measure

# Global placement spreads cells to at most 55% of a bin (place_density), so
# a channel above that was filled after placement, by repair or hold buffers.
# The SRAM hold buffers are held to the 7,300 that the outline allows, and
# all hold buffers to the plan's target where a configuration has one.
CHANNEL_DENSITY_PCT := 55
SRAM_HOLD_LIMIT     := 7300
HOLD_BUFFER_TARGET  ?=

.PHONY: check-unit-figures
check-unit-figures:
	$(call run_check,unit_figures,$(UNIT_FIGURES_DIR)/unit_figures.log,\
	    python3 scripts/unit_figures.py --def $(CHECK_LAYOUT).def --lef $(CHECK_LEFS) --plan doc/plan.rst \
	    --channel-limit $(CHANNEL_DENSITY_PCT) --sram-hold-limit $(SRAM_HOLD_LIMIT) \
	    $(if $(HOLD_BUFFER_TARGET),--hold-target $(HOLD_BUFFER_TARGET)) --output $(UNIT_FIGURES_DIR),^unit_figures: PASS,^unit_figures: PASS)
	@cat $(UNIT_FIGURES_DIR)/unit_figures.txt

# Hold buffers by the stage that added them and by their load, read from the
# stage databases of the layout. It is a trace, not a check: it reads the
# unit figures' table of loads, so check-unit-figures runs first, and it fails
# only where a database, a list or that table is missing or does not agree.
HOLD_TRACE_STAGES ?= cts groute route eco final
HOLD_TRACE_DIR    ?= $(UNIT_FIGURES_DIR)/hold_trace

.PHONY: trace-hold-buffers
trace-hold-buffers:
	@mkdir -p $(HOLD_TRACE_DIR)
	@for stage in $(HOLD_TRACE_STAGES); do \
	    HOLD_TRACE_DB=$(CHECK_ROUTE_DIR)/$$stage.odb HOLD_TRACE_OUT=$(HOLD_TRACE_DIR)/$$stage.txt \
	        timeout $(CHECK_TIMEOUT) $(PNR) -no_init -exit scripts/hold_trace.tcl > $(HOLD_TRACE_DIR)/$$stage.log 2>&1 \
	        && grep -q "^hold_trace: [0-9]* hold buffers" $(HOLD_TRACE_DIR)/$$stage.log \
	        || { grep -h "^hold_trace: FAIL" $(HOLD_TRACE_DIR)/$$stage.log || tail -20 $(HOLD_TRACE_DIR)/$$stage.log; \
	             echo "hold_trace: FAIL stage $$stage"; exit 1; }; \
	done
	python3 scripts/hold_trace.py --folder $(HOLD_TRACE_DIR) --stages $(HOLD_TRACE_STAGES) \
	    --loads $(UNIT_FIGURES_DIR)/hold_buffers.tsv --output $(HOLD_TRACE_DIR)/hold_trace.rst
	@cat $(HOLD_TRACE_DIR)/hold_trace.rst

# -----------------------------------------------------------------------------
# Global-route overflow
# -----------------------------------------------------------------------------

# Detailed routing starts from the global routes repaired last, which must
# leave no gcell over capacity.
GROUTE_OVERFLOW_TRACKS ?= 0
GROUTE_LOG             ?= $(CHECK_ROUTE_DIR)/route.log
GROUTE_REPORT          ?= $(CHECK_ROUTE_DIR)/congestion.rpt

.PHONY: check-groute-overflow
check-groute-overflow:
	$(call require_variable,ROUTE_OVERFLOW)
	@mkdir -p $(CHECK_DIR)
	@$(call ROUTE_OVERFLOW,$(GROUTE_LOG)) > $(CHECK_DIR)/groute_overflow.txt \
	    || { cat $(CHECK_DIR)/groute_overflow.txt; echo "groute_overflow: FAIL overflow not read from $(GROUTE_LOG)"; exit 1; }
	$(call run_check,groute_overflow,$(CHECK_DIR)/groute_overflow.log,\
	    python3 scripts/groute_overflow.py $(CHECK_DIR)/groute_overflow.txt --report $(GROUTE_REPORT) \
	    --limit $(GROUTE_OVERFLOW_TRACKS),^groute_overflow: PASS,^groute_overflow: PASS\|^Horizontal\|^Vertical)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The placement stage records each spare as inserted; the final layout must
# hold every one with the same cell and place, inputs tied and outputs open.
SPARE_RECORD       ?= $(PNR_DIR)/spare_cells.txt
SPARE_MIN_PCT      := 1
SPARE_DISTANCE_UM  := 30

.PHONY: check-spares
check-spares:
	$(call run_check,spare_cells,$(CHECK_DIR)/spare_cells.log,\
	    python3 scripts/check_spares.py --def $(CHECK_LAYOUT).def --record $(SPARE_RECORD) --lef $(CHECK_LEFS) \
	    --min-share $(SPARE_MIN_PCT) --max-distance $(SPARE_DISTANCE_UM),^spare_cells: PASS,^spare_cells: PASS)
	@cat $(CHECK_DIR)/spare_cells.log

# -----------------------------------------------------------------------------
# Scan inputs timed in shift
# -----------------------------------------------------------------------------

# Every scan flop's scan input that is not tied must have a setup and a hold
# check under the shift constraints, at SS and at FF. It runs in OpenSTA, the
# timer of sign-off, on the final DEF, since timers differ in the arcs of a
# clock gate with a constant on its test enable (plan, section 15.9). The SS
# run extracts the wires, and the FF run reads its file.
SHIFT_SDC ?= constraints/shift.sdc

.PHONY: check-shift-coverage
check-shift-coverage:
	@rm -f $(CHECK_DIR)/shift_coverage.spef
	$(call run_check,shift_coverage,$(CHECK_DIR)/shift_coverage_ss.log,\
	    env CHECK_DB=$(CHECK_LAYOUT).def CHECK_SDC=$(SHIFT_SDC) CHECK_CORNER=ss \
	    CHECK_SPEF=$(CHECK_DIR)/shift_coverage.spef \
	    $(OPENROAD) -no_init -no_splash -exit scripts/shift_coverage.tcl,^shift_coverage: PASS,^shift \|^shift_coverage: PASS)
	$(call run_check,shift_coverage,$(CHECK_DIR)/shift_coverage_ff.log,\
	    env CHECK_DB=$(CHECK_LAYOUT).def CHECK_SDC=$(SHIFT_SDC) CHECK_CORNER=ff CHECK_SPEF_READ=1 \
	    CHECK_SPEF=$(CHECK_DIR)/shift_coverage.spef \
	    $(OPENROAD) -no_init -no_splash -exit scripts/shift_coverage.tcl,^shift_coverage: PASS,^shift \|^shift_coverage: PASS)

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------

OWN_CHECKS := check-scan-shift check-xprop check-latency check-slvt check-clock-report check-bus-plan \
              check-layout-floorplan check-unit-figures check-groute-overflow

.PHONY: checks
checks: $(OWN_CHECKS)

# -----------------------------------------------------------------------------
# Checks on bad inputs
# -----------------------------------------------------------------------------

NEGATIVE_DIR      ?= build/negative
NEGATIVE_PLACED   ?= $(PNR_DIR)/place
NEGATIVE_VIEWS    ?= $(RELEASE_VIEWS_DIR)
NEGATIVE_SETTINGS ?=
NEGATIVE_ONLY     ?=

# Each own check is run on a broken copy of its input, or against a lowered
# limit, and must fail there with its own line. The inner runs of make get
# the settings of this layout on their command line.
.PHONY: check-negative
check-negative:
	python3 scripts/negative_checks.py --output $(NEGATIVE_DIR) --placed $(NEGATIVE_PLACED) \
	    --netlist $(CHECK_LAYOUT).v --order $(SCAN_ORDER) --views $(NEGATIVE_VIEWS) --layout $(CHECK_ROUTE_DIR) \
	    --rtl $(CHECK_RTL) --settings $(NEGATIVE_SETTINGS) VIEW_ROUTE_DIR=$(CHECK_ROUTE_DIR) \
	    $(if $(NEGATIVE_ONLY),--only $(NEGATIVE_ONLY))
