# =============================================================================
# base.mk
# Rebuilt ECO base against release 1.4
# =============================================================================
#
# make check-base [BASE_BUILD=DIR] [BASE_RELEASE=DIR]
#   BASE_RELEASE names the release build, when at hand, so that a failing
#   item also shows its first differing line.

BASE_BUILD          ?= build
BASE_DIGESTS        ?= eco/base_1.4.sha256
BASE_RELEASE        ?=
BASE_REPORT         ?= build/checks_own/base_check.rpt
BASE_FAULT          ?= build/checks_own/faults/base
BASE_SITE           := 54

.PHONY: check-base check-base-fault

# -----------------------------------------------------------------------------
# Base layers and netlists
# -----------------------------------------------------------------------------
# Components, die and rows, pins, power grid, routing, the other DEF
# statements and the final netlist of each level, against the digests
# recorded from release 1.4.
check-base:
	@mkdir -p $(dir $(BASE_REPORT))
	@python3 scripts/base_check.py check $(BASE_BUILD) $(BASE_DIGESTS) \
	  $(if $(BASE_RELEASE),--release $(BASE_RELEASE)) > $(BASE_REPORT) 2>&1; \
	status=$$?; \
	line=$$(grep -m 1 '^base check: ' $(BASE_REPORT)); \
	if [ $$status -ne 0 ] || [ "$${line#base check: PASS}" = "$$line" ]; then \
	  grep '^FAIL ' $(BASE_REPORT) | sed 's/^/$@: /'; \
	  echo "$@: $${line:-FAIL the check stopped with exit $$status, see $(BASE_REPORT)}"; exit 1; \
	fi; \
	echo "$@: $$line"

# -----------------------------------------------------------------------------
# Planted fault
# -----------------------------------------------------------------------------
# The first logic cell of the top's components moves one site east in a copy
# of the routed DEF. The copy is checked against digests of the unchanged
# build, so that the case does not hang on the build matching the release,
# and the check must fail on that cell alone.
check-base-fault:
	@rm -rf $(BASE_FAULT) && mkdir -p $(BASE_FAULT)/build/top
	@ln -s $(abspath $(BASE_BUILD)/bank) $(BASE_FAULT)/build/bank
	@ln -s $(abspath $(BASE_BUILD)/top/tobago_bpu_final.v) $(BASE_FAULT)/build/top/tobago_bpu_final.v
	@python3 scripts/base_check.py record $(BASE_BUILD) $(BASE_FAULT)/base.sha256 --source "$(BASE_BUILD)" \
	  > $(BASE_FAULT)/record.log 2>&1 || \
	  { echo "$@: FAIL no digests of $(BASE_BUILD): $$(tail -1 $(BASE_FAULT)/record.log)"; exit 1; }

	@awk -v site=$(BASE_SITE) -v moved=$(BASE_FAULT)/moved.txt ' \
	  /^COMPONENTS / { inside = 1 } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && $$5 == "PLACED" && $$6 == "(" { \
	    print $$2, $$3, $$7, $$7 + site, $$8 > moved; \
	    sub(/\( [0-9]+ /, "( " $$7 + site " "); \
	    done = 1 \
	  } \
	  { print }' $(BASE_BUILD)/top/final.def > $(BASE_FAULT)/build/top/final.def
	@test -s $(BASE_FAULT)/moved.txt || { echo "$@: FAIL no placed logic cell in $(BASE_BUILD)/top/final.def"; exit 1; }

	@read cell master x moved_x y < $(BASE_FAULT)/moved.txt; \
	expected="first $$cell was '$$master PLACED $$x $$y "; \
	if python3 scripts/base_check.py check $(BASE_FAULT)/build $(BASE_FAULT)/base.sha256 --release $(BASE_BUILD) \
	  > $(BASE_FAULT)/check.rpt 2>&1; then \
	  echo "$@: FAIL the check passed $$cell moved to x $$moved_x, see $(BASE_FAULT)/check.rpt"; exit 1; \
	fi; \
	failed=$$(grep -c '^FAIL ' $(BASE_FAULT)/check.rpt); \
	line=$$(grep '^FAIL  top   components .*1 of [0-9]* components differ' $(BASE_FAULT)/check.rpt | grep -F "$$expected" | grep -F "is '$$master PLACED $$moved_x $$y "); \
	if [ -z "$$line" ] || [ "$$failed" -ne 1 ]; then \
	  echo "$@: FAIL the check did not name $$cell alone, see $(BASE_FAULT)/check.rpt"; exit 1; \
	fi; \
	echo "$@: fails as it must: $${line#*differ, }"
