# -----------------------------------------------------------------------------
# feu_1100.mk
# Release 1.2: the 1.1 GHz speed grade of release 1.1
# -----------------------------------------------------------------------------

GRADE_DIR            := $(BUILD)/feu_1100
GRADE_FLOW           := flow/feu_1100
GRADE_SDC            := constraints/feu_1100/func.sdc
GRADE_SHIFT_SDC      := constraints/feu_1100/shift.sdc
GRADE_DESIGN         := design_feu_1100.json
GRADE_SIGNOFF_CONFIG := signoff/feu_1100.toml
GRADE_SIGNOFF_DIR    ?= build/signoff/feu_1100

# The clock bounds are those of the plan for the grade, which keeps release
# 1.0's, and the channels are held to the grade's placement density.
GRADE_CLOCK_INSERTION_PS := 300
GRADE_CLOCK_SKEW_PS      := 40
GRADE_CHANNEL_PCT        := 50

GRADE_RELEASE        := 1.2
GRADE_VIEW_SDC_DIR   := constraints/feu_1100
GRADE_VIEW_LIMITS    := signoff/feu_1100.limits.toml
GRADE_DOC_NAME       := 1100

$(eval $(call layout_config,GRADE,grade))
