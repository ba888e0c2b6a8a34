# =============================================================================
# ci.mk
# Continuous integration steps and floorplan checks
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# Coverage runs with the bench from RTL freeze on, and the mutant check too
# (CI_MUTANTS=0 leaves it out of a local run). CI_BANK_VIEWS=1 times
# the top's early run through the banks' views, which needs a view for every
# corner. CI_TOP_LAYOUT=1, the default since release 1.2 reduced the top's
# outline, also lays out the bank, places the top level and holds it to the
# floorplan rules (outline, gaps between banks, pins by edge and half, chains);
# CI_TOP_LAYOUT=0 leaves it out of a local run.
CI_MUTANTS         ?= 1
CI_BANK_VIEWS      ?= 0
CI_TOP_LAYOUT      ?= 1
CI_THREADS         ?= 12
CI_OUT             ?= build/signoff_ci

comma              := ,
CI_FUNCTION        := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

BANK_START_DEF     ?= build/bank/pdn.def
BANK_PLACED_DEF    ?= build/bank/detail.def
BANK_LEF           ?= build/bank/tobago_bank.lef
CI_BANK_VIEW_FILES ?= $(BANK_LEF) $(foreach corner,slow typical fast,build/bank/tobago_bank_$(corner).lib)
TOP_SYNTH          ?= build/top/synth.v
TOP_PLACED_DEF     ?= build/top/detail.def

CI_STEPS           := ci-function-bank \
                      ci-function-top \
                      ci-function-eco \
                      ci-function-grade \
                      ci-flow \
                      ci-early-bank \
                      ci-early-top \
                      ci-floorplan-bank \
                      $(if $(filter 1,$(CI_TOP_LAYOUT)),ci-floorplan-top) \
                      ci-grade-bank

.PHONY: ci ci-function-bank ci-function-top ci-function-eco ci-function-grade ci-early-bank ci-early-top \
        ci-floorplan-bank ci-floorplan-top ci-grade-bank check-floorplan-bank check-floorplan-top \
        check-floorplan-faults

# -----------------------------------------------------------------------------
# Step runner
# -----------------------------------------------------------------------------
# Every step runs even after a failure, so one run reports all of them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Sources and bench
# -----------------------------------------------------------------------------
ci-function-bank:
	signoff run signoff/tobago_bank.toml --only $(CI_FUNCTION) -j $(CI_THREADS) --out $(CI_OUT)/bank_function

ci-function-top:
	signoff run signoff/tobago_bpu.toml --only $(CI_FUNCTION) -j $(CI_THREADS) --out $(CI_OUT)/top_function

# The ECO's patches go onto a copy of the sources, and the bench, with its
# page 2 runs, runs on the patched RTL.
ci-function-eco: build/eco_top/tobago_bpu.json
	signoff run signoff/tobago_bpu_eco.toml --only design,bench -j $(CI_THREADS) --out $(CI_OUT)/eco_function

# The 1 GHz grade's configurations read the grade's copy of the sources.
# Without an RTL patch of the grade's own, its RTL and bench are those of
# ci-function-eco, so CI runs the grade's lock and design checks alone; with
# one, the bench runs on the grade's RTL too.
GRADE_RTL_PATCHES  = $(wildcard grade/$(GRADE)/*.patch)
CI_GRADE_FUNCTION  = lock,design$(if $(GRADE_RTL_PATCHES),$(comma)bench)

ci-function-grade: grade-source
	signoff run signoff/tobago_bank_$(GRADE).toml --only $(CI_GRADE_FUNCTION) -j $(CI_THREADS) --out $(CI_OUT)/grade_bank_function
	signoff run signoff/tobago_bpu_$(GRADE).toml --only $(CI_GRADE_FUNCTION) -j $(CI_THREADS) --out $(CI_OUT)/grade_top_function

# -----------------------------------------------------------------------------
# Constraints on the placed bank and the synthesized top
# -----------------------------------------------------------------------------
ci-early-bank: $(BANK_PLACED_DEF)
	signoff run signoff/tobago_bank.toml --early $(BANK_PLACED_DEF) -j $(CI_THREADS) --out $(CI_OUT)/bank_early

# Without the banks' views the early run takes each bank's ports from its RTL
# and leaves the paths into and out of it unjudged.
ci-early-top: $(TOP_SYNTH) $(if $(filter 1,$(CI_BANK_VIEWS)),$(CI_BANK_VIEW_FILES))
	signoff run signoff/tobago_bpu.toml --early $(TOP_SYNTH) -j $(CI_THREADS) --out $(CI_OUT)/top_early

# -----------------------------------------------------------------------------
# Floorplan and scan
# -----------------------------------------------------------------------------
PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
FLOORPLAN_LEFS     ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                      $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                      $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
FLOORPLAN_CHECK    := openroad -no_init -no_splash -exit -threads $(CI_THREADS) scripts/check_floorplan.tcl

BANK_SETTINGS      ?= $(wildcard flow/bank/*.tcl)
TOP_SETTINGS       ?= $(wildcard flow/top/*.tcl)

check_bank = FLOORPLAN_LEVEL=bank \
             FLOORPLAN_START_DEF=$(BANK_START_DEF) \
             FLOORPLAN_LEFS="$(FLOORPLAN_LEFS)" \
             FLOORPLAN_SETTINGS="$(BANK_SETTINGS)"
check_top  = FLOORPLAN_LEVEL=top \
             FLOORPLAN_LEFS="$(FLOORPLAN_LEFS) $(BANK_LEF)" \
             FLOORPLAN_SETTINGS="$(TOP_SETTINGS)"

# Utilization counts the cells before placement resizes and buffers them, so
# the check also reads the database from before placement.
build/bank/pdn.def: build/bank/pdn.odb
	DATABASE=$< DEF=$@ $(PNR) -log build/bank/pdn_def.log scripts/write_def.tcl

ci-floorplan-bank: check-floorplan-bank

ci-floorplan-top: check-floorplan-top

# The grade's bank to detailed placement, its constraints and taps there, and
# the floorplan rules, which count its SLVT share at that stage, then the
# grade top's constraints on its synthesized netlist
ci-grade-bank: grade-source
	$(GRADE_MAKE) build/bank/detail.def build/bank/pdn.def build/top/synth.v
	signoff run signoff/tobago_bank_$(GRADE).toml --early $(GRADE_OUT)/bank/detail.def -j $(CI_THREADS) --out $(CI_OUT)/grade_bank_early
	$(GRADE_MAKE) check-floorplan-bank
	signoff run signoff/tobago_bpu_$(GRADE).toml --early $(GRADE_OUT)/top/synth.v -j $(CI_THREADS) --out $(CI_OUT)/grade_top_early

check-floorplan-bank: $(BANK_START_DEF) $(BANK_PLACED_DEF)
	$(check_bank) FLOORPLAN_DEF=$(BANK_PLACED_DEF) $(FLOORPLAN_CHECK)

check-floorplan-top: $(TOP_PLACED_DEF) $(BANK_LEF)
	$(check_top) FLOORPLAN_DEF=$(TOP_PLACED_DEF) $(FLOORPLAN_CHECK)

# -----------------------------------------------------------------------------
# Floorplan check against planted faults
# -----------------------------------------------------------------------------
FAULT_DIR          ?= build/ci_floorplan_faults

check-floorplan-faults: $(BANK_START_DEF) $(BANK_PLACED_DEF)
	@mkdir -p $(FAULT_DIR)
	$(check_bank) FLOORPLAN_DEF=$(BANK_PLACED_DEF) FAULT_DIR=$(FAULT_DIR) \
	  FLOORPLAN_CHECK="$(FLOORPLAN_CHECK)" bash scripts/floorplan_faults.sh bank
	$(if $(wildcard $(TOP_PLACED_DEF)),$(check_top) FLOORPLAN_DEF=$(TOP_PLACED_DEF) FAULT_DIR=$(FAULT_DIR) \
	  FLOORPLAN_CHECK="$(FLOORPLAN_CHECK)" bash scripts/floorplan_faults.sh top,@echo "no placed top level: its cases were not run")
