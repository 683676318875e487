# -----------------------------------------------------------------------------
# feu_sp.mk
# Release 1.4: the tape-out base with spare cells
# -----------------------------------------------------------------------------

SP_DIR            := $(BUILD)/feu_sp
SP_FLOW           := flow/feu_sp
SP_SDC            := constraints/func.sdc
SP_SHIFT_SDC      := constraints/feu_sp/shift.sdc
SP_DESIGN         := eco/design.json
SP_SIGNOFF_CONFIG := signoff/feu_sp.toml
SP_SIGNOFF_DIR    ?= build/signoff/feu_sp

# Release 1.3's bounds and targets
SP_CLOCK_INSERTION_PS := 300
SP_CLOCK_SKEW_PS      := 40
SP_CHANNEL_PCT        := 55
SP_HOLD_TARGET        := 2300

SP_RELEASE        := 1.4
SP_VIEW_SDC_DIR   := constraints
SP_VIEW_LIMITS    := signoff/feu_sp.limits.toml
SP_DOC_NAME       := sp

# The spares are placed in the placement stage, which writes their record.
SP_PLACE_SCRIPTS  := flow/spare_cells.tcl scripts/spare_sites.py
SP_PLACE_OUTPUTS   = $(SP_PNR_DIR)/spare_cells.txt

SP_STAGE_SCRIPTS  := flow/clock_groups.tcl flow/scan_restitch.tcl flow/recover.tcl
SP_CTS_OUTPUTS     = $(SP_ROUTE_DIR)/scan_chains.txt
SP_SCAN_ORDER      = $(SP_ROUTE_DIR)/scan_chains.txt
SP_EQUIV_DIR      := $(SP_DIR)/equiv-final

# Shift mode times the gated flops' scan inputs, whose hold is repaired in
# shift mode after the timing ECO (plan, section 15.9).
SP_SHIFT_HOLD     := 1

# The views carry a table of the spare cells for a metal-only change.
SP_SPARE_TABLE    := 1

# Checks of this configuration beside the own checks of every layout: the
# spares against their record, and the scan inputs timed in shift.
SP_CHECKS         := check-spares check-shift-coverage

$(eval $(call layout_config,SP,sp))

# -----------------------------------------------------------------------------
# Picture with the spare cells marked
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$(SP_ROUTE_DIR)/spare_image.sha,flow/spare_image.tcl flow/settings.tcl))
$(SP_ROUTE_DIR)/spare_cells.png: $(SP_ROUTE_DIR)/final.def $(SP_ROUTE_DIR)/spare_image.sha
	env ROUTE_DIR=$(SP_ROUTE_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui flow/spare_image.tcl \
	    > $(SP_ROUTE_DIR)/spare_image.log 2>&1 || { tail -20 $(SP_ROUTE_DIR)/spare_image.log; exit 1; }
	grep "^spare image:" $(SP_ROUTE_DIR)/spare_image.log

.PHONY: sp-spare-image doc-images-spares
sp-spare-image: $(SP_ROUTE_DIR)/spare_cells.png

doc-images-spares: $(SP_ROUTE_DIR)/spare_cells.png
	convert $(SP_ROUTE_DIR)/spare_cells.png -resize 450x -strip doc/images/spare_cells_sp.png

# -----------------------------------------------------------------------------
# Checks of the placed design
# -----------------------------------------------------------------------------

# CI stops at placement, so the floorplan check, the equivalence of the
# placed netlist and the own checks that need no clock tree read the placed
# layout.
SP_PLACE_EQUIV_DIR := $(SP_DIR)/equiv-place
SP_PLACED_SETTINGS  = CHECK_DIR=$(SP_DIR)/placed-checks PNR_DIR=$(SP_PNR_DIR) CHECK_ROUTE_DIR=$(SP_ROUTE_DIR) \
                      CHECK_LAYOUT=$(SP_PNR_DIR)/place SCAN_ORDER=$(SP_PNR_DIR)/scan_chains.txt \
                      CHECK_DESIGN=$(SP_DESIGN)

$(SP_PLACE_EQUIV_DIR)/inputs.sha: $(SP_SYN_DIR)/feu.v $(SP_PNR_DIR)/place.v FORCE
	@mkdir -p $(@D)
	@$(call equiv_inputs,$(SP_PNR_DIR)/place.v,$(SP_SYN_DIR),$(ECO_RTL_FILES)) > $@.new
	@$(keep_if_changed)

$(SP_PLACE_EQUIV_DIR)/passed: $(SP_PLACE_EQUIV_DIR)/inputs.sha
	rm -f $@
	$(call equiv_run,$(SP_PNR_DIR)/place.v,$(SP_SYN_DIR))
	cp $< $@

.PHONY: sp-check-placed-floorplan sp-equiv-place sp-placed-checks
sp-check-placed-floorplan: $(SP_PNR_DIR)/place.def
	FLOW_GRADE=$(SP_FLOW) CHECK_DEF=$(SP_PNR_DIR)/place.def $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

sp-equiv-place: $(SP_PLACE_EQUIV_DIR)/passed

sp-placed-checks: $(SP_PNR_DIR)/place.def
	FLOW_GRADE=$(SP_FLOW) $(MAKE) --no-print-directory check-slvt check-scan-shift check-xprop $(SP_PLACED_SETTINGS)
