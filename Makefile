# =============================================================================
# Makefile
# Synthesis, layout and views of Tobago-BPU
# =============================================================================

include tools/tools.mk

OPENROAD      ?= openroad
BANK          := build/bank

BANK_RTL      := rtl/tobago_pkg.sv \
                 rtl/tobago_clock_gate.sv \
                 rtl/tobago_sram_256x64.sv \
                 rtl/tobago_sram_256x32.sv \
                 rtl/tobago_tag_compare.sv \
                 rtl/tobago_memory_collar.sv \
                 rtl/tobago_writeback_buffer.sv \
                 rtl/tobago_rmw.sv \
                 rtl/tobago_bank.sv

LAYOUT_SETUP  := flow/common/libraries.tcl flow/common/technology.tcl
SCENE_SETUP   := flow/common/scenes.tcl flow/common/cells.tcl
BANK_SDC      := constraints/tobago_bank_func.sdc \
                 constraints/tobago_bank_bist.sdc \
                 constraints/tobago_bank_shift.sdc

.PHONY: all bank synth-bank floorplan-bank place-bank clock-bank route-bank timing-bank \
        gds-bank views-bank picture-bank ci-flow clean-bank FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: bank

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, not their dates.
# Each stage has a stamp with a hash of its inputs, which is rewritten only
# when the hash changes, and the stage depends on the stamp alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# -----------------------------------------------------------------------------
# Bank synthesis
# -----------------------------------------------------------------------------
synth-bank: $(BANK)/synth.v

$(BANK)/synth.hash: $(BANK_RTL) tools/synth.tcl constraints/tobago_bank_flow.sdc FORCE
	$(stamp)

$(BANK)/synth.v: $(BANK)/synth.hash
	$(SYNTH_SCRIPT) bank $(BANK) $(BANK_RTL) > $(BANK)/synth.log 2>&1

# -----------------------------------------------------------------------------
# Bank floorplan, scan swap and power grid
# -----------------------------------------------------------------------------
floorplan-bank: $(BANK)/pdn.odb

$(BANK)/floorplan.hash: $(BANK)/synth.v flow/bank/floorplan.tcl flow/common/spares.tcl $(LAYOUT_SETUP) FORCE
	$(stamp)

$(BANK)/floorplan.odb: $(BANK)/floorplan.hash
	$(PNR) -log $(BANK)/floorplan.log flow/bank/floorplan.tcl

$(BANK)/scan.hash: $(BANK)/floorplan.odb flow/bank/scan.tcl flow/common/scan_swap.tcl $(LAYOUT_SETUP) FORCE
	$(stamp)

$(BANK)/scan.odb: $(BANK)/scan.hash
	$(PNR) -log $(BANK)/scan.log flow/bank/scan.tcl

$(BANK)/pdn.hash: $(BANK)/scan.odb flow/bank/pdn.tcl $(LAYOUT_SETUP) FORCE
	$(stamp)

$(BANK)/pdn.odb: $(BANK)/pdn.hash
	$(PNR) -log $(BANK)/pdn.log flow/bank/pdn.tcl

# -----------------------------------------------------------------------------
# Bank placement and scan stitch
# -----------------------------------------------------------------------------
place-bank: $(BANK)/timing_place.rpt

$(BANK)/global.hash: $(BANK)/pdn.odb flow/bank/place.tcl flow/common/scan_stitch.tcl $(LAYOUT_SETUP) constraints/tobago_bank_flow.sdc FORCE
	$(stamp)

$(BANK)/global.odb $(BANK)/global.def $(BANK)/global.v &: $(BANK)/global.hash
	$(PNR) -log $(BANK)/global.log flow/bank/place.tcl

$(BANK)/detail.hash: $(BANK)/global.odb flow/bank/detail.tcl flow/common/cells.tcl $(LAYOUT_SETUP) constraints/tobago_bank_flow.sdc FORCE
	$(stamp)

$(BANK)/detail.odb $(BANK)/detail.def $(BANK)/detail.v &: $(BANK)/detail.hash
	$(PNR) -log $(BANK)/detail.log flow/bank/detail.tcl

# -----------------------------------------------------------------------------
# Bank setup repair after placement
# -----------------------------------------------------------------------------
$(BANK)/repair.hash: $(BANK)/detail.odb flow/bank/repair.tcl $(SCENE_SETUP) $(BANK_SDC) FORCE
	$(stamp)

$(BANK)/repair.odb $(BANK)/timing_place.rpt &: $(BANK)/repair.hash
	$(PNR) -log $(BANK)/repair.log flow/bank/repair.tcl

# -----------------------------------------------------------------------------
# Bank clock tree and repair behind it
# -----------------------------------------------------------------------------
clock-bank: $(BANK)/clock.odb

$(BANK)/tree.hash: $(BANK)/repair.odb flow/bank/tree.tcl flow/common/spares.tcl $(SCENE_SETUP) $(BANK_SDC) FORCE
	$(stamp)

$(BANK)/tree.odb: $(BANK)/tree.hash
	$(PNR) -log $(BANK)/tree.log flow/bank/tree.tcl

$(BANK)/clock.hash: $(BANK)/tree.odb flow/bank/clock.tcl $(SCENE_SETUP) $(BANK_SDC) FORCE
	$(stamp)

$(BANK)/clock.odb $(BANK)/timing_clock.rpt &: $(BANK)/clock.hash
	$(PNR) -log $(BANK)/clock.log flow/bank/clock.tcl

# -----------------------------------------------------------------------------
# Bank routing
# -----------------------------------------------------------------------------
route-bank: $(BANK)/final.def

$(BANK)/global_route.hash: $(BANK)/clock.odb flow/bank/global_route.tcl $(SCENE_SETUP) $(BANK_SDC) FORCE
	$(stamp)

$(BANK)/global_route.odb $(BANK)/timing_global_route.rpt &: $(BANK)/global_route.hash
	$(PNR) -log $(BANK)/global_route.log flow/bank/global_route.tcl

$(BANK)/route.hash: $(BANK)/global_route.odb flow/bank/route.tcl $(SCENE_SETUP) $(BANK_SDC) FORCE
	$(stamp)

$(BANK)/route.odb: $(BANK)/route.hash
	$(PNR) -log $(BANK)/route.log flow/bank/route.tcl

$(BANK)/finish.hash: $(BANK)/route.odb flow/bank/finish.tcl flow/common/cells.tcl $(LAYOUT_SETUP) FORCE
	$(stamp)

$(BANK)/final.odb $(BANK)/final.def $(BANK)/final.v &: $(BANK)/finish.hash
	$(PNR) -log $(BANK)/finish.log flow/bank/finish.tcl

# -----------------------------------------------------------------------------
# Bank timing after routing
# -----------------------------------------------------------------------------
timing-bank: $(BANK)/timing_route.rpt

$(BANK)/timing.hash: $(BANK)/final.odb flow/bank/timing.tcl $(SCENE_SETUP) $(BANK_SDC) FORCE
	$(stamp)

$(BANK)/timing_route.rpt $(BANK)/final.spef &: $(BANK)/timing.hash
	$(PNR) -log $(BANK)/timing.log flow/bank/timing.tcl

# -----------------------------------------------------------------------------
# Bank layout
# -----------------------------------------------------------------------------
gds-bank: $(BANK)/tobago_bank.gds

$(BANK)/gds.hash: $(BANK)/final.odb $(GDS_SCRIPT) FORCE
	$(stamp)

$(BANK)/tobago_bank.gds: $(BANK)/gds.hash
	DATABASE=$(BANK)/final.odb GDS=$@ $(PNR) -log $(BANK)/gds.log $(GDS_SCRIPT)

# -----------------------------------------------------------------------------
# Bank views for the top level
# -----------------------------------------------------------------------------
BANK_VIEWS    := $(BANK)/tobago_bank.lef \
                 $(BANK)/tobago_bank_slow.lib \
                 $(BANK)/tobago_bank_fast.lib \
                 $(BANK)/tobago_bank_typical.lib \
                 $(BANK)/tobago_bank_final.v \
                 $(BANK)/tobago_bank_slow.spef \
                 $(BANK)/tobago_bank_fast.spef

views-bank: $(BANK_VIEWS)

$(BANK)/views_%.hash: $(BANK)/final.odb flow/bank/views.tcl $(LAYOUT_SETUP) constraints/tobago_bank_flow.sdc FORCE
	$(stamp)

$(BANK)/tobago_bank_fast.lib $(BANK)/tobago_bank_fast.spef &: $(BANK)/views_fast.hash
	CORNER=fast $(PNR) -log $(BANK)/views_fast.log flow/bank/views.tcl

$(BANK)/tobago_bank_typical.lib $(BANK)/tobago_bank_typical.spef &: $(BANK)/views_typical.hash
	CORNER=typical $(PNR) -log $(BANK)/views_typical.log flow/bank/views.tcl

$(BANK)/tobago_bank_slow.lib $(BANK)/tobago_bank_slow.spef $(BANK)/tobago_bank.lef $(BANK)/tobago_bank_final.v &: $(BANK)/views_slow.hash
	CORNER=slow $(PNR) -log $(BANK)/views_slow.log flow/bank/views.tcl

# -----------------------------------------------------------------------------
# Bank to layout and views
# -----------------------------------------------------------------------------
bank: gds-bank views-bank timing-bank picture-bank

# -----------------------------------------------------------------------------
# Bank picture
# -----------------------------------------------------------------------------
# The router draws no pictures, so the open tool renders the routed DEF.
picture-bank: $(BANK)/bank.png

$(BANK)/picture.hash: $(BANK)/final.def flow/bank/picture.tcl flow/common/technology.tcl FORCE
	$(stamp)

$(BANK)/bank.png: $(BANK)/picture.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/bank/picture.tcl > $(BANK)/picture.log 2>&1

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The bank through global placement and scan stitch, then the equivalence of
# that netlist with the RTL.
ci-flow: $(BANK)/equivalence.pass

$(BANK)/equivalence.hash: $(BANK)/global.v $(BANK)/synth.v $(BANK_RTL) $(EQUIV_BANK) FORCE
	$(stamp)

$(BANK)/equivalence.pass: $(BANK)/equivalence.hash
	$(EQUIV_BANK) $(BANK)/global.v $(BANK)/stages $(BANK_RTL) > $(BANK)/equivalence.log 2>&1
	touch $@

clean-bank:
	rm -rf $(BANK)

FORCE:

# -----------------------------------------------------------------------------
# Top level and checks
# -----------------------------------------------------------------------------
-include flow/top/top.mk
-include ci.mk
-include checks.mk
-include flow/eco/eco.mk
-include flow/eco/base.mk
-include flow/eco/eco_checks.mk
-include grade/grade.mk

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
HANDOFF       := build/handoff
HANDOFF_RUN   ?= unnamed

.PHONY: handoff signoff

# Merged GDS, abstract, Liberty at SS, TT and FF, final netlist, parasitics
# per corner and constraints per mode of each level, with a manifest that
# names the commit and the run. From release 1.5 the top's views are those of
# the metal-only ECO on the rebuilt base of release 1.4.
HANDOFF_TOP   := $(ECO_OUT)

handoff: bank top eco
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/bank $(HANDOFF)/top
	cp $(BANK)/tobago_bank.gds $(BANK)/tobago_bank.lef $(BANK)/tobago_bank_final.v $(HANDOFF)/bank/
	cp $(BANK)/tobago_bank_slow.lib $(BANK)/tobago_bank_typical.lib $(BANK)/tobago_bank_fast.lib $(HANDOFF)/bank/
	cp $(BANK)/tobago_bank_slow.spef $(BANK)/tobago_bank_typical.spef $(BANK)/tobago_bank_fast.spef $(HANDOFF)/bank/
	cp constraints/tobago_bank_func.sdc constraints/tobago_bank_bist.sdc constraints/tobago_bank_shift.sdc $(HANDOFF)/bank/
	cp $(HANDOFF_TOP)/tobago_bpu.gds $(HANDOFF_TOP)/tobago_bpu.lef $(HANDOFF_TOP)/tobago_bpu_final.v $(HANDOFF)/top/
	cp $(HANDOFF_TOP)/tobago_bpu_slow.lib $(HANDOFF_TOP)/tobago_bpu_typical.lib $(HANDOFF_TOP)/tobago_bpu_fast.lib $(HANDOFF)/top/
	cp $(HANDOFF_TOP)/tobago_bpu_slow.spef $(HANDOFF_TOP)/tobago_bpu_typical.spef $(HANDOFF_TOP)/tobago_bpu_fast.spef $(HANDOFF)/top/
	cp $(HANDOFF_TOP)/tobago_bpu_func.sdc $(HANDOFF_TOP)/tobago_bpu_bist.sdc $(HANDOFF_TOP)/tobago_bpu_shift.sdc $(HANDOFF)/top/
	@commit=$$(git rev-parse --short=12 HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit with local changes"; fi; \
	{ echo "Tobago-BPU hand-off views"; \
	  echo "commit  $$commit"; \
	  echo "run     $(HANDOFF_RUN)"; \
	  echo "top     metal-only ECO $(notdir $(ECO_PATCH)) on the base layers of release 1.4"; \
	  echo "masks   the ECO changes $(ECO_MASKS) and keeps every other layer of release 1.4"; \
	  echo "Timing views rest on the SRAMs' typical-only Liberty at every corner, so their figures are estimates."; \
	  echo; \
	  cd $(HANDOFF) && find bank top -type f | sort | xargs sha256sum; } > $(HANDOFF)/MANIFEST
	@echo "handoff: $$(grep -c ' bank/\| top/' $(HANDOFF)/MANIFEST) files in $(HANDOFF), $$(sed -n 2p $(HANDOFF)/MANIFEST)"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Both levels from a clean checkout to GDS, the check of the rebuilt base
# against release 1.4, the ECO on that base, then the sign-off command on the
# bank, the base top and the ECO's top, and the project's own checks on both
# tops. The 1 GHz grade is built beside them, in its own folder, and then
# signed off and checked the same way (grade/grade.mk). Every step runs, and
# the target fails if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
SIGNOFF_JOBS  ?= 6
SIGNOFF_ARGS  ?=
OWN_CHECKS    := check-scan check-reset-x check-flat-timing check-bist-gate check-capture-gate \
                 check-floorplan-bank check-floorplan-top report-spares check-slvt

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory bank top || exit 1; \
	mkdir -p $(GRADE_DIR); \
	$(MAKE) --no-print-directory handoff-grade > $(GRADE_DIR)/handoff.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory check-base || failed=1; \
	$(MAKE) --no-print-directory handoff || exit 1; \
	signoff run signoff/tobago_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/tobago_bpu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/tobago_bpu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) check-eco-own || failed=1; \
	wait $$grade || { tail -20 $(GRADE_DIR)/handoff.log; echo "signoff: the $(GRADE) grade did not build"; exit 1; }; \
	tail -1 $(GRADE_DIR)/handoff.log; \
	signoff run signoff/tobago_bank_$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/tobago_bpu_$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory grade-checks || failed=1; \
	test $$failed -eq 0
