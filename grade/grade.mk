# =============================================================================
# grade.mk
# Speed grades: the release's function built again at another clock
# =============================================================================
#
# make grade-bank | grade-top | grade [GRADE=1ghz]
#   A grade is built from a copy of the tracked sources with status page 2
#   applied as the ECO stage applies it, then the grade's own patches in
#   grade/GRADE/ (RTL moved between stages, if any, and flow changes), then
#   the grade's constraints and flow files from grade/GRADE/constraints and
#   grade/GRADE/flow laid over the copy. The release's flow then runs in the
#   copy, whose build/ leads to a folder of the grade's own, so that the
#   850 MHz build never reads a grade's file and a grade never reads the
#   850 MHz build's.

GRADE          ?= 1ghz
GRADE_PERIOD_1ghz := 1.000
GRADE_PERIOD   := $(GRADE_PERIOD_$(GRADE))
GRADE_DIR      ?= build/$(GRADE)
GRADE_SRC      := $(GRADE_DIR)/src
GRADE_OUT      := $(GRADE_DIR)/out
GRADE_PATCHES  := eco/status_page_2.patch $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_FILES    := $(shell git ls-files 2>/dev/null)
GRADE_OVERLAY  := $(shell find grade/$(GRADE) -type f 2>/dev/null | sort)
GRADE_MAKE     := $(MAKE) --no-print-directory -C $(GRADE_SRC)

.PHONY: grade grade-source grade-bank grade-top grade-checks clean-grade

ifneq ($(filter grade grade-% handoff-grade signoff-grade,$(MAKECMDGOALS)),)
ifeq ($(GRADE_PERIOD),)
$(error grade: no period for GRADE=$(GRADE); grades are 1ghz)
endif
endif

# -----------------------------------------------------------------------------
# The grade's copy of the sources
# -----------------------------------------------------------------------------
$(GRADE_DIR)/source.hash: $(sort $(GRADE_FILES) $(GRADE_OVERLAY) $(GRADE_PATCHES)) FORCE
	$(stamp)

$(GRADE_DIR)/sources.ready: $(GRADE_DIR)/source.hash
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) $(GRADE_OUT) $(GRADE_DIR)/designs
	git ls-files -z | tar --null -cf - -T - | tar -xf - -C $(GRADE_SRC)
	for patch in $(abspath $(GRADE_PATCHES)); do \
	  patch -d $(GRADE_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done > $(GRADE_DIR)/source.log 2>&1 || { cat $(GRADE_DIR)/source.log; exit 1; }
	for part in constraints flow; do \
	  if [ -d grade/$(GRADE)/$$part ]; then cp -r grade/$(GRADE)/$$part/. $(GRADE_SRC)/$$part/; fi; \
	done
	ln -sfn ../out $(GRADE_SRC)/build
	python3 scripts/eco_design.py $(GRADE_SRC) tobago_bank $(GRADE_DIR)/designs/tobago_bank.json \
	  $(GRADE_DIR)/designs/tobago_bank.txt --period $(GRADE_PERIOD) --sdc grade/$(GRADE)/constraints/tobago_bank_func.sdc
	python3 scripts/eco_design.py $(GRADE_SRC) tobago_bpu $(GRADE_DIR)/designs/tobago_bpu.json \
	  $(GRADE_DIR)/designs/tobago_bpu.txt --period $(GRADE_PERIOD) --sdc grade/$(GRADE)/constraints/tobago_bpu_func.sdc
	touch $@

grade-source: $(GRADE_DIR)/sources.ready

# -----------------------------------------------------------------------------
# Layout of both levels, in the copy
# -----------------------------------------------------------------------------
grade-bank: grade-source
	$(GRADE_MAKE) bank

grade-top: grade-bank
	$(GRADE_MAKE) top

grade: grade-top

# The project's own checks on the grade's top, with the grade's constraints
grade-checks: grade-top
	$(GRADE_MAKE) -k $(OWN_CHECKS)

clean-grade:
	rm -rf $(GRADE_DIR)

# -----------------------------------------------------------------------------
# Slack by path class
# -----------------------------------------------------------------------------
# make report-path-classes [CLASS_ROOT=DIR] [CLASS_OUT=DIR]
#   Times the routed levels in CLASS_ROOT (default: the 850 MHz build) with the
#   grade's constraints, each level alone and both flat, setup at SS and hold
#   at FF in func, bist and shift, and groups the endpoints by path class.
CLASS_ROOT     ?= build
CLASS_SDC_DIR  ?= grade/$(GRADE)/constraints
CLASS_MODES    ?= func bist shift
CLASS_OUT      ?= build/path_classes
CLASS_RUNS     := $(foreach level,bank top flat,$(foreach corner,slow fast,$(CLASS_OUT)/$(level)_$(corner).rpt))

.PHONY: report-path-classes
report-path-classes: $(CLASS_RUNS)
	@for report in $^; do sed -n '3,$$p' $$report | grep -v '  -$$' ; done

$(CLASS_OUT)/%.rpt: FORCE
	@mkdir -p $(@D)
	@level=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	CLASS_LEVEL=$$level CLASS_CORNER=$$corner CLASS_MODES="$(CLASS_MODES)" CLASS_SDC_DIR=$(CLASS_SDC_DIR) \
	  CLASS_BANK_NETLIST=$(CLASS_ROOT)/bank/final.v CLASS_BANK_SPEF=$(CLASS_ROOT)/bank/tobago_bank_$$corner.spef \
	  CLASS_BANK_LIBERTY=$(CLASS_ROOT)/bank/tobago_bank_$$corner.lib \
	  CLASS_TOP_NETLIST=$(CLASS_ROOT)/top/tobago_bpu_final.v CLASS_TOP_SPEF=$(CLASS_ROOT)/top/tobago_bpu_$$corner.spef \
	  CLASS_REPORT=$@ $(TIMER) -log $(CLASS_OUT)/$*.log scripts/path_classes.tcl > $(CLASS_OUT)/$*.out 2>&1 \
	  && grep -q '^path classes: .* written' $(CLASS_OUT)/$*.out \
	  || { echo "$@: $$(grep -m 1 -E 'FAIL|ERROR' $(CLASS_OUT)/$*.out)"; exit 1; }

# -----------------------------------------------------------------------------
# Hand-off views of the grade
# -----------------------------------------------------------------------------
# The grade's views go to a folder and manifest of their own, whose first
# lines name the grade, since both grades share module names, outlines and
# pins.
GRADE_HANDOFF  := build/handoff_$(GRADE)

.PHONY: handoff-grade signoff-grade

handoff-grade: grade-top
	@rm -rf $(GRADE_HANDOFF) && mkdir -p $(GRADE_HANDOFF)/bank $(GRADE_HANDOFF)/top
	cd $(GRADE_OUT)/bank && cp tobago_bank.gds tobago_bank.lef tobago_bank_final.v \
	  tobago_bank_slow.lib tobago_bank_typical.lib tobago_bank_fast.lib \
	  tobago_bank_slow.spef tobago_bank_typical.spef tobago_bank_fast.spef $(abspath $(GRADE_HANDOFF))/bank/
	cp grade/$(GRADE)/constraints/tobago_bank_func.sdc grade/$(GRADE)/constraints/tobago_bank_bist.sdc \
	  grade/$(GRADE)/constraints/tobago_bank_shift.sdc $(GRADE_HANDOFF)/bank/
	cd $(GRADE_OUT)/top && cp tobago_bpu.gds tobago_bpu.lef tobago_bpu_final.v \
	  tobago_bpu_slow.lib tobago_bpu_typical.lib tobago_bpu_fast.lib \
	  tobago_bpu_slow.spef tobago_bpu_typical.spef tobago_bpu_fast.spef $(abspath $(GRADE_HANDOFF))/top/
	cp grade/$(GRADE)/constraints/tobago_bpu_func.sdc grade/$(GRADE)/constraints/tobago_bpu_bist.sdc \
	  grade/$(GRADE)/constraints/tobago_bpu_shift.sdc $(GRADE_HANDOFF)/top/
	@commit=$$(git rev-parse --short=12 HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit with local changes"; fi; \
	{ echo "Tobago-BPU hand-off views, $(GRADE) speed grade"; \
	  echo "grade   $(GRADE): clk $(GRADE_PERIOD) ns in func and bist, scan_clk 10 ns in shift"; \
	  echo "commit  $$commit"; \
	  echo "run     $(HANDOFF_RUN)"; \
	  echo "source  release 1.4 RTL with $(notdir $(GRADE_PATCHES))"; \
	  echo "Timing views rest on the SRAMs' typical-only Liberty at every corner, so their figures are estimates."; \
	  echo; \
	  cd $(GRADE_HANDOFF) && find bank top -type f | sort | xargs sha256sum; } > $(GRADE_HANDOFF)/MANIFEST
	@echo "handoff-grade: $$(grep -c ' bank/\| top/' $(GRADE_HANDOFF)/MANIFEST) files in $(GRADE_HANDOFF), $$(sed -n 3p $(GRADE_HANDOFF)/MANIFEST)"

# -----------------------------------------------------------------------------
# Sign-off of the grade
# -----------------------------------------------------------------------------
# Both levels of the grade to GDS and views, the sign-off command on the
# grade's bank and then its top, whose levels check reads the bank's run,
# and the project's own checks on the grade's top.
signoff-grade:
	@failed=0; \
	$(MAKE) --no-print-directory handoff-grade || exit 1; \
	signoff run signoff/tobago_bank_$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/tobago_bpu_$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory grade-checks || failed=1; \
	test $$failed -eq 0

# make report-path-classes-placed CLASS_STANDIN_BANK="LATENCY OCV" CLASS_STANDIN_TOP="LATENCY OCV"
#   Times each level after placement repair at SS, in func and in bist, each
#   in a session of its own, with the tree stood in by its expected insertion
#   and the cost of its OCV and skew (the grade's clock figures).
CLASS_STANDIN_BANK ?= 215 45
CLASS_STANDIN_TOP  ?= 420 15
CLASS_PLACED       := $(foreach level,bank top,$(foreach mode,func bist,$(CLASS_OUT)/placed_$(level)_$(mode).rpt))

.PHONY: report-path-classes-placed
report-path-classes-placed: $(CLASS_PLACED)
	@for report in $^; do sed -n '4,$$p' $$report | grep -v '  -$$' ; done

$(CLASS_OUT)/placed_%.rpt: FORCE
	@mkdir -p $(@D)
	@level=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	if [ $$level = bank ]; then db=bank/repair.odb; standin="$(CLASS_STANDIN_BANK)"; \
	else db=top/detail.odb; standin="$(CLASS_STANDIN_TOP)"; fi; \
	CLASS_STAGE=placed CLASS_LEVEL=$$level CLASS_CORNER=slow CLASS_MODES=$$mode CLASS_SDC_DIR=$(CLASS_SDC_DIR) \
	  CLASS_DB=$(CLASS_ROOT)/$$db CLASS_STANDIN="$$standin" \
	  CLASS_BANK_LIBERTY=$(CLASS_ROOT)/bank/tobago_bank_slow.lib \
	  CLASS_REPORT=$@ $(TIMER) -log $(CLASS_OUT)/placed_$*.log scripts/path_classes.tcl > $(CLASS_OUT)/placed_$*.out 2>&1 \
	  && grep -q '^path classes: .* written' $(CLASS_OUT)/placed_$*.out \
	  || { echo "$@: $$(grep -m 1 -E 'FAIL|ERROR' $(CLASS_OUT)/placed_$*.out)"; exit 1; }
