# -----------------------------------------------------------------------------
# flow.mk
# Layout stages of feu: floorplan, power grid, placement
# -----------------------------------------------------------------------------

PNR_DIR     ?= build/pnr
PNR_NETLIST ?= build/syn/feu.v
PNR_SDC     ?= constraints/func.sdc
OPENROAD    ?= openroad
export PNR_DIR PNR_NETLIST PNR_SDC

# Runs a stage script and shows the end of its log when it fails.
run_stage = $(PNR) -no_init -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 \
            || { tail -20 $(PNR_DIR)/$(2).log; exit 1; }

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PNR_DIR)/floorplan.sha,flow/floorplan.tcl flow/scan_swap.tcl flow/settings.tcl))
$(PNR_DIR)/floorplan.odb: $(PNR_NETLIST) $(PNR_DIR)/floorplan.sha
	@mkdir -p $(@D)
	$(call run_stage,flow/floorplan.tcl,floorplan)

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PNR_DIR)/pdn.sha,flow/pdn.tcl flow/settings.tcl))
$(PNR_DIR)/pdn.odb: $(PNR_DIR)/floorplan.odb $(PNR_DIR)/pdn.sha
	$(call run_stage,flow/pdn.tcl,pdn)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The DEF, netlist and scan order are written by the same run, so that every
# stage behind them sees them change.
$(eval $(call content_stamp,$(PNR_DIR)/place.sha,$(PNR_SDC) flow/place.tcl flow/scan_stitch.tcl flow/settings.tcl))
$(PNR_DIR)/place.odb $(PNR_DIR)/place.def $(PNR_DIR)/place.v \
$(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/pdn.odb $(PNR_DIR)/place.sha
	$(call run_stage,flow/place.tcl,place)
	grep -h "^worst slack\|^tns\|^place:" $(PNR_DIR)/place.log

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PNR_DIR)/image.sha,flow/image.tcl))
$(PNR_DIR)/place.png: $(PNR_DIR)/place.def $(PNR_DIR)/image.sha
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui flow/image.tcl \
	    > $(PNR_DIR)/image.log 2>&1 || { tail -20 $(PNR_DIR)/image.log; exit 1; }

.PHONY: floorplan pdn place place-image check-floorplan
floorplan:       $(PNR_DIR)/floorplan.odb
pdn:             $(PNR_DIR)/pdn.odb
place:           $(PNR_DIR)/place.odb
place-image:     $(PNR_DIR)/place.png

check-floorplan: $(PNR_DIR)/place.def
	CHECK_DEF=$(PNR_DIR)/place.def $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

EQUIV_NETLIST ?= $(PNR_DIR)/place.v
EARLY_INPUT   ?= $(PNR_DIR)/place.def
FLOW_RESULTS  += $(PNR_DIR)/place.def
CLEAN_DIRS    += $(PNR_DIR)
