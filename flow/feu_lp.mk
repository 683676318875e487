# -----------------------------------------------------------------------------
# feu_lp.mk
# Release 1.3: the power-recovered 1.0 GHz layout of release 1.1
# -----------------------------------------------------------------------------

LP_DIR            := $(BUILD)/feu_lp
LP_FLOW           := flow/feu_lp
LP_SDC            := constraints/func.sdc
LP_SHIFT_SDC      := constraints/shift.sdc
LP_DESIGN         := eco/design.json
LP_SIGNOFF_CONFIG := signoff/feu_lp.toml
LP_SIGNOFF_DIR    ?= build/signoff/feu_lp

# The clock bounds are release 1.0's, and so is the channel limit, since the
# placement density is release 1.0's too.
LP_CLOCK_INSERTION_PS := 300
LP_CLOCK_SKEW_PS      := 40
LP_CHANNEL_PCT        := 55

# Plan, section 14: at most 2,300 hold buffers in all, counted by load.
LP_HOLD_TARGET        := 2300

LP_RELEASE        := 1.3
LP_VIEW_SDC_DIR   := constraints
LP_VIEW_LIMITS    := signoff/feu_lp.limits.toml
LP_DOC_NAME       := lp

# The chains are stitched again in the order of the clock tree, so the cts
# stage writes the order that the checks and the views read.
LP_STAGE_SCRIPTS  := flow/clock_groups.tcl flow/scan_restitch.tcl flow/recover.tcl
LP_CTS_OUTPUTS     = $(LP_ROUTE_DIR)/scan_chains.txt
LP_SCAN_ORDER      = $(LP_ROUTE_DIR)/scan_chains.txt
LP_EQUIV_DIR      := $(LP_DIR)/equiv-final

$(eval $(call layout_config,LP,lp))
