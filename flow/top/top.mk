# =============================================================================
# top.mk
# Synthesis and layout stages of the top level
# =============================================================================

TOP            := build/top

TOP_RTL        := $(BANK_RTL) \
                  rtl/tobago_clock_mux.sv \
                  rtl/tobago_reset_sync.sv \
                  rtl/tobago_history.sv \
                  rtl/tobago_hash.sv \
                  rtl/tobago_request_xbar.sv \
                  rtl/tobago_return_xbar.sv \
                  rtl/tobago_select.sv \
                  rtl/tobago_update.sv \
                  rtl/tobago_config.sv \
                  rtl/tobago_bist.sv \
                  rtl/tobago_bpu.sv

TOP_SETUP      := $(LAYOUT_SETUP) flow/top/views.tcl
TOP_BANK_VIEWS := $(BANK)/tobago_bank.lef $(BANK)/tobago_bank_slow.lib
TOP_SDC        := constraints/tobago_bpu_flow.sdc

.PHONY: synth-top floorplan-top place-top picture-top route-check-top clean-top

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The banks stay black boxes, timed later by their own views.
synth-top: $(TOP)/synth.v

$(TOP)/synth.hash: $(TOP_RTL) tools/synth.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.hash
	$(SYNTH_SCRIPT) top $(TOP) $(TOP_RTL) > $(TOP)/synth.log 2>&1

# -----------------------------------------------------------------------------
# Floorplan, scan swap, power grid and pins
# -----------------------------------------------------------------------------
floorplan-top: $(TOP)/pins.odb

$(TOP)/floorplan.hash: $(TOP)/synth.v $(TOP_BANK_VIEWS) flow/top/floorplan.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/floorplan.odb $(TOP)/floorplan.rpt &: $(TOP)/floorplan.hash
	$(PNR) -log $(TOP)/floorplan.log flow/top/floorplan.tcl

$(TOP)/scan.hash: $(TOP)/floorplan.odb flow/top/scan.tcl flow/common/scan_swap.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/scan.odb: $(TOP)/scan.hash
	$(PNR) -log $(TOP)/scan.log flow/top/scan.tcl

$(TOP)/pdn.hash: $(TOP)/scan.odb flow/top/pdn.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(PNR) -log $(TOP)/pdn.log flow/top/pdn.tcl

$(TOP)/pins.hash: $(TOP)/pdn.odb flow/top/pins.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/pins.odb $(TOP)/pins.rpt &: $(TOP)/pins.hash
	$(PNR) -log $(TOP)/pins.log flow/top/pins.tcl

# -----------------------------------------------------------------------------
# Placement and scan stitch
# -----------------------------------------------------------------------------
place-top: $(TOP)/timing_place.rpt

$(TOP)/global.hash: $(TOP)/pins.odb $(TOP_BANK_VIEWS) flow/top/place.tcl flow/common/scan_stitch.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/global.odb $(TOP)/global.def $(TOP)/global.v &: $(TOP)/global.hash
	$(PNR) -log $(TOP)/global.log flow/top/place.tcl

$(TOP)/detail.hash: $(TOP)/global.odb $(TOP_BANK_VIEWS) flow/top/detail.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/detail.odb $(TOP)/detail.def $(TOP)/detail.v &: $(TOP)/detail.hash
	$(PNR) -log $(TOP)/detail.log flow/top/detail.tcl

# -----------------------------------------------------------------------------
# Timing after placement
# -----------------------------------------------------------------------------
$(TOP)/timing_%.hash: $(TOP)/detail.odb $(TOP_BANK_VIEWS) flow/top/timing.tcl $(TOP_SETUP) constraints/tobago_bpu_%.sdc FORCE
	$(stamp)

$(TOP)/timing_%.rpt: $(TOP)/timing_%.hash
	MODE=$* $(PNR) -log $(TOP)/timing_$*.log flow/top/timing.tcl

$(TOP)/timing_place.rpt: $(TOP)/timing_func.rpt $(TOP)/timing_bist.rpt
	head -q -n 1 $^ > $@

# -----------------------------------------------------------------------------
# Global route check
# -----------------------------------------------------------------------------
route-check-top: $(TOP)/route_check.rpt

$(TOP)/route_check.hash: $(TOP)/detail.odb flow/top/route_check.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/route_check.rpt: $(TOP)/route_check.hash
	$(PNR) -log $(TOP)/route_check.log flow/top/route_check.tcl

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The router draws no pictures, so the open tool renders the placed DEF.
picture-top: $(TOP)/top.png

$(TOP)/picture.hash: $(TOP)/detail.def $(BANK)/tobago_bank.lef flow/top/picture.tcl flow/common/technology.tcl flow/top/views.tcl FORCE
	$(stamp)

$(TOP)/top.png: $(TOP)/picture.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1

clean-top:
	rm -rf $(TOP)
