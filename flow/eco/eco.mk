# =============================================================================
# eco.mk
# Metal-only ECO of a routed level on its spare cells
# =============================================================================
#
# make eco [ECO_PATCH="PATCH.."] [ECO_LEVEL=top|bank] [ECO_BASE=DIR]
#   The patches default to those in eco/, applied in name order.

-include tools/eco.mk

ECO_LEVEL      ?= top
ECO_BASE       ?= build
ECO_PATCH      ?= $(sort $(wildcard eco/*.patch))
ECO            := build/eco_$(ECO_LEVEL)
ECO_DESIGN     := $(if $(filter top,$(ECO_LEVEL)),tobago_bpu,tobago_bank)
ECO_BASE_LEVEL := $(ECO_BASE)/$(ECO_LEVEL)
ECO_BASE_BANK  := $(ECO_BASE)/bank
ECO_OUT        := $(ECO)/out
ECO_RUN        := $(ECO)/run
ECO_SPARES     := flow/common/spares.tcl
ECO_TOP_LAYER  ?= M5

# Layers that the change rewires, found with the sign-off's frozen check
# listing every layer; all others stay as the base has them.
ECO_MASKS      := M1 V1 M2 V2 M3 V3 M4 V4 M5

.PHONY: eco eco-patch eco-layout eco-views eco-timing eco-gds eco-signoff picture-eco clean-eco

ifneq ($(filter eco eco-% $(ECO)/%,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_PATCH)),)
$(error eco: no patch in eco/ and none named by ECO_PATCH)
endif
ifeq ($(filter top bank,$(ECO_LEVEL)),)
$(error eco: ECO_LEVEL is top or bank, not $(ECO_LEVEL))
endif
endif

eco: eco-gds eco-views eco-timing picture-eco

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------
# The patch goes onto a copy of the tracked files, so that rtl/ and the
# release's scripts stay as frozen and make rebuilds the base from them.
ECO_TRACKED := $(shell git ls-files rtl tb model designs tests 2>/dev/null)

$(ECO)/source.hash: $(ECO_PATCH) $(ECO_TRACKED) scripts/eco_design.py FORCE
	$(stamp)

$(ECO)/sources.txt $(ECO)/$(ECO_DESIGN).json &: $(ECO)/source.hash
	rm -rf $(ECO)/source && mkdir -p $(ECO)/source
	git ls-files -z | tar --null -cf - -T - | tar -xf - -C $(ECO)/source
	for patch in $(abspath $(ECO_PATCH)); do \
	  patch -d $(ECO)/source -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done > $(ECO)/source.log 2>&1 || { cat $(ECO)/source.log; exit 1; }
	python3 scripts/eco_design.py $(ECO)/source $(ECO_DESIGN) $(ECO)/$(ECO_DESIGN).json $(ECO)/sources.txt

# -----------------------------------------------------------------------------
# Base and ECO netlists
# -----------------------------------------------------------------------------
# The base is read where it stands, and its routed DEF is kept as the start
# of the frozen check. The ECO netlist comes from the release's synthesis
# script on the patched copy.
$(ECO)/base.hash: $(ECO_BASE_LEVEL)/final.def $(ECO_BASE_LEVEL)/final.odb $(ECO_BASE_LEVEL)/synth.v FORCE
	$(stamp)

$(ECO)/start.def: $(ECO)/base.hash
	cp $(ECO_BASE_LEVEL)/final.def $@
	ln -sfn $(abspath $(ECO_BASE)) $(ECO)/base

$(ECO)/synth.hash: $(ECO)/sources.txt tools/synth.tcl constraints/$(ECO_DESIGN)_flow.sdc FORCE
	$(stamp)

$(ECO)/synth.v: $(ECO)/synth.hash
	$(SYNTH_SCRIPT) $(ECO_LEVEL) $(ECO) $$(cat $(ECO)/sources.txt) > $(ECO)/synth.log 2>&1

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
# The changed logic is derived over nets of the base, mapped onto the spare
# kinds with several sets of kinds barred, and the mapping that the fewest
# clusters near the patch can hold is proved and kept.
ECO_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY     := $(foreach vt,RVT LVT SLVT,$(wildcard $(foreach family,SEQ AO INVBUF OA SIMPLE,\
                     $(ECO_LIBRARY_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
                   $(if $(filter top,$(ECO_LEVEL)),$(ECO_BASE_BANK)/tobago_bank_slow.lib,\
                     $(ECO_LIBRARY_DIR)/fakeram_256x64.lib $(ECO_LIBRARY_DIR)/fakeram7_256x32.lib)
ECO_BARRED      := none or2,and2 aoi21,oai21 or2,and2,aoi21,oai21 or2,and2,aoi21,oai21,aoi22,oai22

eco-patch: $(ECO)/patch/patch.tcl

$(ECO)/derive.hash: $(ECO)/synth.v $(ECO)/start.def $(ECO_SPARES) scripts/eco_patch.py FORCE
	$(stamp)

$(ECO)/patch/patch_logic.v: $(ECO)/derive.hash
	rm -rf $(ECO)/patch && mkdir -p $(ECO)/patch
	python3 scripts/eco_patch.py derive --base $(ECO_BASE_LEVEL)/synth.v --eco $(ECO)/synth.v \
	  --def $(ECO)/start.def --spares $(ECO_SPARES) --liberty $(ECO_LIBERTY) --out $(ECO)/patch \
	  > $(ECO)/patch/derive.log 2>&1 || { tail -5 $(ECO)/patch/derive.log; exit 1; }

$(ECO)/patch/patch.tcl: $(ECO)/patch/patch_logic.v tools/eco_synth.tcl
	index=0; for barred in $(ECO_BARRED); do \
	  index=$$((index + 1)); \
	  $(ECO_SYNTH_SCRIPT) $(ECO)/patch/patch_logic.v $(ECO)/patch/mapped_$$index.v $(ECO_SPARES) $$barred \
	    > $(ECO)/patch/mapped_$$index.log 2>&1 || exit 1; \
	done
	python3 scripts/eco_patch.py finish --out $(ECO)/patch --liberty $(ECO_LIBERTY) \
	  --mapped $(ECO)/patch/mapped_*.v > $(ECO)/patch/finish.log 2>&1 || { tail -5 $(ECO)/patch/finish.log; exit 1; }
	cat $(ECO)/patch/patch.rpt

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
eco-layout: $(ECO_OUT)/final.def

$(ECO)/net_layers.txt: $(ECO)/start.def scripts/eco_patch.py
	python3 scripts/eco_patch.py layers --def $(ECO)/start.def --out $@

$(ECO)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "top_layer $(ECO_TOP_LAYER)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/layout.hash: $(ECO)/patch/patch.tcl $(ECO)/start.def $(ECO)/net_layers.txt $(ECO)/settings.txt $(ECO_HOOK) flow/eco/eco.tcl $(ECO_SPARES) $(SCENE_SETUP) $(TOP_SETUP) FORCE
	$(stamp)

$(ECO_OUT)/final.odb $(ECO_OUT)/final.def &: $(ECO)/layout.hash
	mkdir -p $(ECO_OUT)
	ECO_LEVEL=$(ECO_LEVEL) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_HOOK=$(ECO_HOOK) ECO_NET_LAYERS=$(ECO)/net_layers.txt ECO_BASE_DB=$(ECO_BASE_LEVEL)/final.odb ECO_PATCH_TCL=$(ECO)/patch/patch.tcl ECO_OUT=$(ECO_OUT) \
	BANK_LEF=$(ECO_BASE_BANK)/tobago_bank.lef BANK_LIBERTY=$(ECO_BASE_BANK)/tobago_bank_slow.lib \
	BANK_LIBERTY_FAST=$(ECO_BASE_BANK)/tobago_bank_fast.lib \
	  $(PNR) -log $(ECO_OUT)/eco.log flow/eco/eco.tcl

# -----------------------------------------------------------------------------
# Views and timing by the release's own scripts
# -----------------------------------------------------------------------------
# Those scripts read and write build/LEVEL and read the bank's views from
# build/bank. They run in a folder whose build/LEVEL is the ECO's output and
# whose other names lead back to the repository and the base.
$(ECO_RUN)/.ready: $(ECO_OUT)/final.odb
	rm -rf $(ECO_RUN) && mkdir -p $(ECO_RUN)/build
	for name in flow constraints tools scripts; do ln -s $(CURDIR)/$$name $(ECO_RUN)/$$name; done
	ln -s $(abspath $(ECO_OUT)) $(ECO_RUN)/build/$(ECO_LEVEL)
	$(if $(filter top,$(ECO_LEVEL)),ln -s $(abspath $(ECO_BASE_BANK)) $(ECO_RUN)/build/bank)
	touch $@

ifeq ($(ECO_LEVEL),top)
ECO_VIEWS   := $(foreach corner,slow typical fast,$(ECO_OUT)/tobago_bpu_$(corner).spef)
ECO_TIMINGS := $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(ECO_OUT)/timing_route_$(mode)_$(corner).rpt))

$(ECO_OUT)/tobago_bpu_%.spef: $(ECO_RUN)/.ready flow/top/handoff.tcl
	cd $(ECO_RUN) && CORNER=$* $(PNR) -log build/top/handoff_$*.log flow/top/handoff.tcl

$(ECO_OUT)/timing_route_%.rpt: $(ECO_VIEWS) flow/top/timing_route.tcl
	cd $(ECO_RUN) && MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) -log build/top/timing_route_$*.log flow/top/timing_route.tcl

$(ECO_OUT)/timing_route.rpt: $(ECO_TIMINGS)
	head -q -n 1 $^ > $@

$(ECO_OUT)/tobago_bpu.gds: $(ECO_OUT)/final.odb $(TOP_GDS_SCRIPT) flow/top/merge_gds.py
	DATABASE=$(ECO_OUT)/final.odb GDS=$(ECO_OUT)/top_only.gds $(PNR) -log $(ECO_OUT)/gds.log $(TOP_GDS_SCRIPT)
	$(KLAYOUT_PYTHON) flow/top/merge_gds.py $(ECO_OUT)/top_only.gds $(ECO_BASE_BANK)/tobago_bank.gds $@ > $(ECO_OUT)/merge.log 2>&1

eco-gds: $(ECO_OUT)/tobago_bpu.gds
else
ECO_VIEWS   := $(foreach corner,slow typical fast,$(ECO_OUT)/tobago_bank_$(corner).lib)
ECO_TIMINGS := $(ECO_OUT)/timing_route.rpt

$(ECO_OUT)/tobago_bank_%.lib: $(ECO_RUN)/.ready flow/bank/views.tcl
	cd $(ECO_RUN) && CORNER=$* $(PNR) -log build/bank/views_$*.log flow/bank/views.tcl

$(ECO_OUT)/timing_route.rpt: $(ECO_RUN)/.ready flow/bank/timing.tcl
	cd $(ECO_RUN) && $(PNR) -log build/bank/timing.log flow/bank/timing.tcl

$(ECO_OUT)/tobago_bank.gds: $(ECO_OUT)/final.odb $(GDS_SCRIPT)
	DATABASE=$(ECO_OUT)/final.odb GDS=$@ $(PNR) -log $(ECO_OUT)/gds.log $(GDS_SCRIPT)

eco-gds: $(ECO_OUT)/tobago_bank.gds
endif

eco-views: $(ECO_VIEWS)

eco-timing: $(ECO_TIMINGS) $(if $(filter top,$(ECO_LEVEL)),$(ECO_OUT)/timing_route.rpt)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The open tool renders the spine's south end, with the used spares and the
# change's nets marked.
picture-eco: $(ECO_OUT)/eco_south.png

$(ECO_OUT)/eco_south.png: $(ECO_OUT)/final.def flow/eco/picture.tcl $(ECO_BASE_BANK)/tobago_bank.lef
	ECO_OUT=$(ECO_OUT) BANK_LEF=$(ECO_BASE_BANK)/tobago_bank.lef QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/eco/picture.tcl \
	  > $(ECO_OUT)/picture.log 2>&1

# -----------------------------------------------------------------------------
# Sign-off of the ECO
# -----------------------------------------------------------------------------
# The ECO's configuration names build/eco_top and the base through its link.
eco-signoff: eco
	$(if $(filter top,$(ECO_LEVEL)),,$(error eco-signoff: only the top has an ECO configuration))
	signoff run signoff/tobago_bpu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

clean-eco:
	rm -rf $(ECO)
