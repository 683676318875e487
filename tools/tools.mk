# -----------------------------------------------------------------------------
# tools.mk
# Tool commands and options for the build
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Arguments: output folder, RTL file list, SDC, threads, then NAME=VALUE
# parameters of the top.
SYNTH_THREADS   := 4
SYNTH           := gatesyn tools/synth.tcl
SYNTH_VERSION   := gatesyn --version

# The log line that gives the cells, area and estimated slack. Argument: log.
SYNTH_LOG_LINE   = grep -h '\[FLOW-040\]' $(1)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Arguments: netlist, synthesis hints, work folder, RTL file list, then
# NAME=VALUE parameters of the top.
EQUIV_THREADS   := 4
EQUIV_BUDGET_S  := 1800
EQUIV           := EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) bash tools/equiv.sh
EQUIV_VERSION   := eqcheck --version

# -----------------------------------------------------------------------------
# Place and route, simulation
# -----------------------------------------------------------------------------

PNR             := laypnr

# Tracks of overflow after the first global route and after its repair, one
# figure a line. Argument: log of the routing stage.
ROUTE_OVERFLOW   = bash tools/route_overflow.sh $(1)
SIM             := poppy

# Four-state run of a file list, from X, without cell delays. Arguments: file
# list, top module.
SIM_FOUR_STATE   = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify
