# -----------------------------------------------------------------------------
# layout_config.mk
# Stage rules common to the layout configurations
# -----------------------------------------------------------------------------

# A configuration is laid out afresh from the patched copy of release 1.1 in
# a build folder of its own. The stage scripts are release 1.0's, and
# FLOW_GRADE points them at the configuration's settings. Its make file sets
# its variables under one prefix, as flow/feu_1100.mk does, and calls
#
#   $(eval $(call layout_config,GRADE,grade))
#
# for its targets (grade, grade-place, grade-checks, views-1.2 and so on).
# These variables have defaults that keep the stock flow:
#
#   PREFIX_STAGE_SCRIPTS   none                  further scripts of the cts and eco stages
#   PREFIX_CTS_OUTPUTS     none                  further files that the cts stage writes
#   PREFIX_PLACE_SCRIPTS   none                  further scripts of the placement stage
#   PREFIX_PLACE_OUTPUTS   none                  further files that the placement stage writes
#   PREFIX_SCAN_ORDER      pnr/scan_chains.txt   chain order that the checks read
#   PREFIX_EQUIV_DIR       none                  folder of an equivalence check of final.v
#   PREFIX_SHIFT_HOLD      none                  any value: repair hold in shift mode after the ECO
#   PREFIX_SPARE_TABLE     none                  any value: the views get a table of the spare cells

# Environment of a configuration's stage scripts. Argument: variable prefix.
layout_env     = env PNR_DIR=$($(1)_PNR_DIR) PNR_NETLIST=$($(1)_SYN_DIR)/feu.v PNR_SDC=$($(1)_SDC) \
                 ROUTE_DIR=$($(1)_ROUTE_DIR) FLOW_GRADE=$($(1)_FLOW)

# Runs a stage script into its log. Arguments: variable prefix, script, log
# without .log, further NAME=VALUE settings.
layout_stage   = $(call layout_env,$(1)) $(4) $(PNR) -no_init -exit $(2) > $(3).log 2>&1 \
                 || { tail -20 $(3).log; exit 1; }
layout_figures = grep -h "^[a-z ]*: setup SS\|^[a-z ]*: [0-9]* s$$\|^[a-z ]*route: [0-9]* violations" $(1).log || true

# The rules are read as text, and the prefixes put in by substitution,
# because make joins the continued recipe lines of a define into one line.
# Arguments: variable prefix, target prefix.
layout_rules  := $(file <flow/layout_rules.mk)
layout_config  = $(subst $$(2),$(2),$(subst $$(1),$(1),$(layout_rules)))
