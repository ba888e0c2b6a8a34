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

TOP_MODES      := func bist shift
TOP_CORNERS    := slow fast
TOP_MODE_SDC   := $(foreach mode,$(TOP_MODES),constraints/tobago_bpu_$(mode).sdc)
TOP_BANK_FAST  := $(BANK)/tobago_bank_fast.lib
TOP_SCENES     := $(TOP_SETUP) $(SCENE_SETUP) flow/top/corners.tcl $(TOP_BANK_VIEWS) $(TOP_BANK_FAST) $(TOP_MODE_SDC)
TOP_HOOK       := tools/top_hook.tcl
TOP_GDS_SCRIPT := tools/write_top_gds.tcl
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: synth-top floorplan-top place-top picture-top route-check-top clock-top \
        route-top timing-top power-grid-top gds-top views-top top clean-top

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

$(TOP)/floorplan.hash: $(TOP)/synth.v $(TOP_BANK_VIEWS) flow/top/floorplan.tcl flow/common/spares.tcl $(TOP_SETUP) FORCE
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
# Clock tree and repair behind it
# -----------------------------------------------------------------------------
clock-top: $(TOP)/clock.odb

$(TOP)/tree.hash: $(TOP)/detail.odb flow/top/tree.tcl flow/common/spares.tcl $(TOP_SCENES) FORCE
	$(stamp)

$(TOP)/tree.odb: $(TOP)/tree.hash
	$(PNR) -log $(TOP)/tree.log flow/top/tree.tcl

$(TOP)/clock.hash: $(TOP)/tree.odb flow/top/clock.tcl flow/top/balance.tcl flow/top/area.tcl $(TOP_HOOK) $(TOP_SCENES) FORCE
	$(stamp)

$(TOP)/clock.odb $(TOP)/timing_clock.rpt $(TOP)/balance_clock.rpt $(TOP)/scan_enable.rpt &: $(TOP)/clock.hash
	TOP_HOOK=$(TOP_HOOK) $(PNR) -log $(TOP)/clock.log flow/top/clock.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
route-top: $(TOP)/final.def

$(TOP)/global_route.hash: $(TOP)/clock.odb flow/top/global_route.tcl flow/top/area.tcl $(TOP_HOOK) $(TOP_SCENES) FORCE
	$(stamp)

$(TOP)/global_route.odb $(TOP)/timing_global_route.rpt &: $(TOP)/global_route.hash
	TOP_HOOK=$(TOP_HOOK) $(PNR) -log $(TOP)/global_route.log flow/top/global_route.tcl

$(TOP)/route.hash: $(TOP)/global_route.odb flow/top/route.tcl flow/top/area.tcl $(TOP_SCENES) FORCE
	$(stamp)

$(TOP)/final.odb $(TOP)/final.def &: $(TOP)/route.hash
	$(PNR) -log $(TOP)/route.log flow/top/route.tcl

# -----------------------------------------------------------------------------
# Views for hand-off
# -----------------------------------------------------------------------------
TOP_HANDOFF_CORNERS := slow typical fast
TOP_BANK_CORNER_VIEWS := $(TOP_BANK_FAST) $(BANK)/tobago_bank_typical.lib

TOP_VIEWS      := $(TOP)/tobago_bpu_final.v \
                  $(TOP)/tobago_bpu.lef \
                  $(foreach corner,$(TOP_HANDOFF_CORNERS),$(TOP)/tobago_bpu_$(corner).spef $(TOP)/tobago_bpu_$(corner).lib) \
                  $(foreach mode,$(TOP_MODES),$(TOP)/tobago_bpu_$(mode).sdc)

views-top: $(TOP_VIEWS)

$(TOP)/handoff_%.hash: $(TOP)/final.odb flow/top/handoff.tcl $(TOP_SETUP) $(TOP_BANK_VIEWS) $(TOP_BANK_CORNER_VIEWS) constraints/tobago_bpu_func.sdc FORCE
	$(stamp)

$(TOP)/tobago_bpu_slow.spef $(TOP)/tobago_bpu_slow.lib $(TOP)/tobago_bpu_final.v $(TOP)/tobago_bpu.lef &: $(TOP)/handoff_slow.hash
	CORNER=slow $(PNR) -log $(TOP)/handoff_slow.log flow/top/handoff.tcl

$(TOP)/tobago_bpu_typical.spef $(TOP)/tobago_bpu_typical.lib &: $(TOP)/handoff_typical.hash
	CORNER=typical $(PNR) -log $(TOP)/handoff_typical.log flow/top/handoff.tcl

$(TOP)/tobago_bpu_fast.spef $(TOP)/tobago_bpu_fast.lib &: $(TOP)/handoff_fast.hash
	CORNER=fast $(PNR) -log $(TOP)/handoff_fast.log flow/top/handoff.tcl

# -----------------------------------------------------------------------------
# Timing of the routed top, one mode and one corner a session
# -----------------------------------------------------------------------------
# The slow session of each mode also writes that mode's constraints as read
# after the tree.
timing-top: $(TOP)/timing_route.rpt

define timing_route_stage
$(TOP)/timing_route_$(1)_$(2).hash: $(TOP)/final.odb $(TOP)/tobago_bpu_$(2).spef flow/top/timing_route.tcl flow/top/balance.tcl $(TOP_SETUP) $(TOP_BANK_VIEWS) $(TOP_BANK_FAST) constraints/tobago_bpu_$(1).sdc FORCE
	$$(stamp)

$(TOP)/timing_route_$(1)_$(2).rpt $(if $(filter slow,$(2)),$(TOP)/tobago_bpu_$(1).sdc) &: $(TOP)/timing_route_$(1)_$(2).hash
	MODE=$(1) CORNER=$(2) $$(PNR) -log $(TOP)/timing_route_$(1)_$(2).log flow/top/timing_route.tcl
endef
$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call timing_route_stage,$(mode),$(corner)))))

$(TOP)/timing_route.rpt: $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP)/timing_route_$(mode)_$(corner).rpt))
	head -q -n 1 $^ > $@

# -----------------------------------------------------------------------------
# Static IR drop of the mesh
# -----------------------------------------------------------------------------
power-grid-top: $(TOP)/power_grid.rpt

$(TOP)/power_grid.hash: $(TOP)/final.odb $(TOP)/tobago_bpu_slow.spef flow/top/power_grid.tcl $(TOP_SETUP) $(TOP_BANK_VIEWS) constraints/tobago_bpu_func.sdc FORCE
	$(stamp)

$(TOP)/power_grid.rpt: $(TOP)/power_grid.hash
	$(PNR) -log $(TOP)/power_grid.log flow/top/power_grid.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The router streams the top with the banks as empty cells, and the open
# layout tool merges the bank's own layout into them.
gds-top: $(TOP)/tobago_bpu.gds

$(TOP)/gds.hash: $(TOP)/final.odb $(TOP_GDS_SCRIPT) FORCE
	$(stamp)

$(TOP)/top_only.gds: $(TOP)/gds.hash
	DATABASE=$(TOP)/final.odb GDS=$@ $(PNR) -log $(TOP)/gds.log $(TOP_GDS_SCRIPT)

$(TOP)/merge.hash: $(TOP)/top_only.gds $(BANK)/tobago_bank.gds flow/top/merge_gds.py FORCE
	$(stamp)

$(TOP)/tobago_bpu.gds: $(TOP)/merge.hash
	$(KLAYOUT_PYTHON) flow/top/merge_gds.py $(TOP)/top_only.gds $(BANK)/tobago_bank.gds $@ > $(TOP)/merge.log 2>&1

# -----------------------------------------------------------------------------
# Top to layout and views
# -----------------------------------------------------------------------------
top: gds-top views-top timing-top power-grid-top picture-top

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The router draws no pictures, so the open tool renders the routed DEF.
picture-top: $(TOP)/top.png

$(TOP)/picture.hash: $(TOP)/final.def $(BANK)/tobago_bank.lef flow/top/picture.tcl flow/common/technology.tcl flow/top/views.tcl FORCE
	$(stamp)

$(TOP)/top.png: $(TOP)/picture.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1

clean-top:
	rm -rf $(TOP)
