# =============================================================================
# eco_checks.mk
# Own checks and spare report of the top's ECO
# =============================================================================
#
# make check-eco-own [RESET_TOP_BENCH=FILE]
# make report-spares-eco
# make check-eco-spare-faults
#   The checks of checks.mk and ci.mk run on the ECO's routed top, with the
#   bank and the stitch reports of the base that the ECO was made on.

ECO_TOP             := build/eco_top
ECO_TOP_OUT         := $(ECO_TOP)/out
ECO_TOP_BASE        := $(ECO_TOP)/base
ECO_CHECK_OUT       ?= build/checks_own/eco
ECO_SPARES_RECORD   := $(ECO_TOP_OUT)/eco_spares.rpt

ECO_OWN_CHECKS      := check-eco-scan check-eco-reset check-eco-flat-timing check-eco-bist \
                       check-eco-capture check-eco-floorplan report-spares-eco

.PHONY: check-eco-own $(ECO_OWN_CHECKS) check-eco-spare-faults \
        spare-fault-eco-unlisted spare-fault-eco-idle

# -----------------------------------------------------------------------------
# Settings of the checks
# -----------------------------------------------------------------------------
# The benches, models and package come from the ECO's patched copy, so the
# reset bench there also reads status page 2.
eco_check_settings  := CHECK_OUT=$(ECO_CHECK_OUT) \
                       CHECK_SOURCE=$(ECO_TOP)/source \
                       TOP_FINAL_NETLIST=$(ECO_TOP_OUT)/tobago_bpu_final.v \
                       TOP_SPEF=$(ECO_TOP_OUT)/tobago_bpu_CORNER.spef \
                       TOP_STITCH_REPORT=$(ECO_TOP_BASE)/top/scan_chains.rpt \
                       BANK_FINAL_NETLIST=$(ECO_TOP_BASE)/bank/final.v \
                       BANK_SPEF=$(ECO_TOP_BASE)/bank/tobago_bank_CORNER.spef \
                       BANK_STITCH_REPORT=$(ECO_TOP_BASE)/bank/scan_chains.rpt

# The floorplan rules compare the signal layers that the flow's settings give
# with M2-M7, so they read the release's settings and not the ECO stage's,
# whose range is a variable (M2-M5 for this ECO).
eco_floorplan_settings := TOP_PLACED_DEF=$(ECO_TOP_OUT)/final.def \
                          BANK_LEF=$(ECO_TOP_BASE)/bank/tobago_bank.lef \
                          CI_THREADS=$(THREADS)

# $(call eco_spare_settings,REPORT,RECORD)
eco_spare_settings   = SPARE_TOP_DIR=$(ECO_TOP_BASE)/top \
                       SPARE_TOP_FINAL_DB=$(ECO_TOP_OUT)/final.odb \
                       SPARE_TOP_NETLIST=$(ECO_TOP_OUT)/tobago_bpu_final.v \
                       SPARE_TOP_REPORT=$(1) \
                       SPARE_TOP_USED=$(2)

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# Every check runs even after a failure, so one run reports all of them.
check-eco-own:
	@passed=0; failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "$@: FAIL $$passed of $(words $(ECO_OWN_CHECKS)) passed, failed:$$failed"; exit 1; \
	fi; \
	echo "$@: PASS $$passed of $(words $(ECO_OWN_CHECKS)) checks on $(ECO_TOP)"

# $(call eco_check,MAKEFILE,TARGETS,SETTINGS)
# The check's log lies in ECO_CHECK_OUT, and its own lines are shown.
define eco_check
	@mkdir -p $(ECO_CHECK_OUT)
	@$(MAKE) --no-print-directory -f $(1) $(2) $(3) > $(ECO_CHECK_OUT)/$@.log 2>&1; \
	status=$$?; \
	grep -v '^make' $(ECO_CHECK_OUT)/$@.log | sed 's/^/$@: /'; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, see $(ECO_CHECK_OUT)/$@.log"; exit 1; fi
endef

# -----------------------------------------------------------------------------
# Scan, reset, flat timing, BIST and capture
# -----------------------------------------------------------------------------
check-eco-scan:
	$(call eco_check,checks.mk,check-scan-top,$(eco_check_settings))

check-eco-reset:
	$(call eco_check,checks.mk,check-reset-x-top-final,$(eco_check_settings))

check-eco-flat-timing:
	$(call eco_check,checks.mk,check-flat-timing-slow check-flat-timing-fast,$(eco_check_settings))

check-eco-bist:
	$(call eco_check,checks.mk,check-bist-gate-bench check-bist-gate-macros,$(eco_check_settings))

check-eco-capture:
	$(call eco_check,checks.mk,check-capture-gate,$(eco_check_settings))

# -----------------------------------------------------------------------------
# Floorplan rules
# -----------------------------------------------------------------------------
check-eco-floorplan:
	$(call require,$(ECO_TOP_OUT)/final.def $(ECO_TOP_BASE)/bank/tobago_bank.lef)
	@mkdir -p $(ECO_CHECK_OUT)
	@$(MAKE) --no-print-directory -f ci.mk check-floorplan-top $(eco_floorplan_settings) \
	  > $(ECO_CHECK_OUT)/$@.log 2>&1; \
	status=$$?; \
	grep '^FLOORPLAN FAIL' $(ECO_CHECK_OUT)/$@.log | sed 's/^/$@: /'; \
	line=$$(grep -m 1 -E '^FLOORPLAN (PASS|FAIL) top' $(ECO_CHECK_OUT)/$@.log); \
	if [ $$status -ne 0 ] || [ "$$line" != "FLOORPLAN PASS top" ]; then \
	  echo "$@: $${line:-FAIL the check stopped with exit $$status}, see $(ECO_CHECK_OUT)/$@.log"; exit 1; \
	fi; \
	echo "$@: $$line, $$(grep -m 1 '^FLOORPLAN chained_flops' $(ECO_CHECK_OUT)/$@.log | sed 's/^FLOORPLAN *chained_flops */chained /')"

# -----------------------------------------------------------------------------
# Spare report
# -----------------------------------------------------------------------------
# The floorplan and global-route databases are the base's, the final
# database and netlist the ECO's, and the spares in the ECO's record count as
# used.
report-spares-eco:
	$(call eco_check,checks.mk,report-spares-top,$(call eco_spare_settings,$(ECO_CHECK_OUT)/spares_top.rpt,$(ECO_SPARES_RECORD)))

# -----------------------------------------------------------------------------
# Planted faults of the spare report
# -----------------------------------------------------------------------------
# Each case is a copy of the ECO's record with one spare left out or one
# free spare added, and the report must fail on it with that spare named
# alone.
ECO_SPARE_FAULTS    := $(FAULTS)/eco_spares

check-eco-spare-faults: spare-fault-eco-unlisted spare-fault-eco-idle

# $(call expect_record_failure,CASE,LINE AFTER THE SPARE'S NAME)
# CASE.txt holds the spare that the case names.
define expect_record_failure
	@test -s $(ECO_SPARE_FAULTS)/$(1).txt || { echo "$@: FAIL the fault was not planted in $(ECO_SPARE_FAULTS)/$(1).rpt"; exit 1; }
	@read spare < $(ECO_SPARE_FAULTS)/$(1).txt; \
	if $(MAKE) --no-print-directory -f checks.mk report-spares-top \
	  $(call eco_spare_settings,$(ECO_SPARE_FAULTS)/$(1)_spares.rpt,$(ECO_SPARE_FAULTS)/$(1).rpt) \
	  > $(ECO_SPARE_FAULTS)/$(1).log 2>&1; then \
	  echo "$@: FAIL the report passed a record with $$spare, see $(ECO_SPARE_FAULTS)/$(1).log"; exit 1; \
	fi; \
	line=$$(grep -m 1 -F "$$spare $(2)" $(ECO_SPARE_FAULTS)/$(1).log); \
	if [ -z "$$line" ] || ! grep -q 'FAIL 1 problem,' $(ECO_SPARE_FAULTS)/$(1).log; then \
	  echo "$@: FAIL the report did not name $$spare alone, see $(ECO_SPARE_FAULTS)/$(1).log"; exit 1; \
	fi; \
	echo "$@: fails as it must: $${line#*FAIL }"
endef

ECO_UNLISTED_LINE   := is connected in the final database, but the ECO's record does not list it
ECO_IDLE_LINE       := is in the ECO's record, but its inputs are all tied and its output drives nothing

# The first spare listed goes, and its cluster's count of its kind drops by one
spare-fault-eco-unlisted:
	$(call require,$(ECO_SPARES_RECORD))
	@mkdir -p $(ECO_SPARE_FAULTS)
	@rm -f $(ECO_SPARE_FAULTS)/unlisted.txt
	@awk -v named=$(ECO_SPARE_FAULTS)/unlisted.txt ' \
	  FNR == NR { if (name == "" && NF == 4 && $$1 ~ /^spare_c/) { name = $$1; kind = $$2; cluster = $$3; print name > named } next } \
	  $$1 == name { next } \
	  $$1 == cluster && NF % 2 == 1 { \
	    line = $$1; \
	    for (i = 2; i < NF; i += 2) { count = $$(i + 1) - ($$i == kind); if (count > 0) line = line " " $$i " " count } \
	    print line; next \
	  } \
	  { print }' $(ECO_SPARES_RECORD) $(ECO_SPARES_RECORD) > $(ECO_SPARE_FAULTS)/unlisted.rpt
	$(call expect_record_failure,unlisted,$(ECO_UNLISTED_LINE))

# The first inv1 of the ECO's netlist that the record leaves free is added,
# with its cluster's count
spare-fault-eco-idle:
	$(call require,$(ECO_SPARES_RECORD) $(ECO_TOP_OUT)/tobago_bpu_final.v)
	@mkdir -p $(ECO_SPARE_FAULTS)
	@awk 'NF == 4 && $$1 ~ /^spare_c/ { print $$1 }' $(ECO_SPARES_RECORD) > $(ECO_SPARE_FAULTS)/idle.taken
	@grep -o -E 'spare_c[0-9]+_inv1_[0-9]+ \(' $(ECO_TOP_OUT)/tobago_bpu_final.v | sed 's/ ($$//' | \
	  grep -v -x -F -f $(ECO_SPARE_FAULTS)/idle.taken | head -n 1 > $(ECO_SPARE_FAULTS)/idle.txt
	@read spare < $(ECO_SPARE_FAULTS)/idle.txt; \
	cluster=$$(echo $$spare | sed -E 's/^spare_c([0-9]+)_.*/\1/'); \
	awk -v spare=$$spare -v cluster=$$cluster ' \
	  $$1 == cluster && NF % 2 == 1 { \
	    line = $$1; added = 0; \
	    for (i = 2; i < NF; i += 2) { count = $$(i + 1) + ($$i == "inv1"); added += ($$i == "inv1"); line = line " " $$i " " count } \
	    print (added ? line : line " inv1 1"); found = 1; next \
	  } \
	  $$1 == "spare" && !found { print cluster " inv1 1" } \
	  { print } \
	  END { printf "%-28s %-8s %-8s %s\n", spare, "inv1", cluster, "planted" }' \
	  $(ECO_SPARES_RECORD) > $(ECO_SPARE_FAULTS)/idle.rpt
	$(call expect_record_failure,idle,$(ECO_IDLE_LINE))
