# =============================================================================
# checks.mk
# Scan shift, reset, BIST, flat timing and clock figures of the netlists
# =============================================================================

# The checks also run on their own, with make -f checks.mk
ifndef SIM_GATE
include tools/tools.mk
endif

.PHONY: check-scan check-scan-bank check-scan-top \
        check-reset-x check-reset-x-bank-synth check-reset-x-bank-final \
        check-reset-x-top-synth check-reset-x-top-final \
        check-flat-timing check-flat-timing-slow check-flat-timing-fast \
        check-estimated-parasitics check-own-faults \
        check-bist-gate check-bist-gate-bench check-bist-gate-macros check-capture-gate \
        report-clocks report-clocks-slow report-clocks-fast report-outline report-halo \
        report-hold check-slvt

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# CHECK_STAGE names the final netlists and parasitics: final after routing, or
# detail for the placed design, which is timed with estimated parasitics.
CHECK_STAGE         ?= final
CHECK_ROOT          := build/checks_own
CHECK_OUT           ?= $(CHECK_ROOT)/$(CHECK_STAGE)
CHECK_TIMEOUT       ?= 1200

BANK_SYNTH_NETLIST  ?= build/bank/synth.v
TOP_SYNTH_NETLIST   ?= build/top/synth.v
ifeq ($(CHECK_STAGE),final)
BANK_FINAL_NETLIST  ?= build/bank/final.v
TOP_FINAL_NETLIST   ?= build/top/tobago_bpu_final.v
else
BANK_FINAL_NETLIST  ?= build/bank/$(CHECK_STAGE).v
TOP_FINAL_NETLIST   ?= build/top/$(CHECK_STAGE).v
endif
BANK_STITCH_REPORT  ?= build/bank/scan_chains.rpt
TOP_STITCH_REPORT   ?= build/top/scan_chains.rpt

# Files of the flow are read here and never made, so that no check starts a
# stage of the flow. A missing input stops the check with one line.
require = @for file in $(1); do test -r $$file || { echo "$@: FAIL cannot read $$file"; exit 1; }; done

# -----------------------------------------------------------------------------
# Simulation models
# -----------------------------------------------------------------------------
# CHECK_SOURCE names another copy of the package, benches and models, such as
# an ECO's patched copy. Left empty, they come from this checkout.
CHECK_SOURCE        ?=
source_root         := $(if $(CHECK_SOURCE),$(patsubst %/,%,$(CHECK_SOURCE))/)

# The kit models its RVT cells alone. LVT and SLVT cells share their
# functions, so copies renamed for them are simulated in their place. The
# empty models stand for tap, filler and decap cells.
CELL_MODEL_DIR      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS     := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v $(CELL_MODEL_DIR)/empty.v)
CELL_MODELS         := $(CHECK_ROOT)/cells/asap7_cells.v
MACRO_MODELS        := $(source_root)tb/macros/tobago_macro_fault_pkg.sv \
                       $(source_root)tb/macros/fakeram_256x64.sv \
                       $(source_root)tb/macros/fakeram7_256x32.sv
GATE_SOURCES        := $(source_root)rtl/tobago_pkg.sv $(MACRO_MODELS) -v $(CELL_MODELS)

$(CELL_MODELS): $(KIT_CELL_MODELS)
	$(call require,$(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v)
	@mkdir -p $(@D)
	for vt in R L SL; do \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_MODELS) || exit 1; \
	done > $@.new
	mv $@.new $@

# $(call gate_sim,NAME,BENCH FILES,NETLISTS,PLUSARGS,PASS LINE)
# Passes only on exit 0 with the bench's own pass line in the log.
define gate_sim
	@mkdir -p $(CHECK_OUT)
	@timeout $(CHECK_TIMEOUT) $(SIM_GATE) $(GATE_SOURCES) $(3) $(2) \
	  --top $(basename $(notdir $(lastword $(2)))) $(4) > $(CHECK_OUT)/$(1).log 2>&1; \
	status=$$?; \
	line=$$(grep -m 1 -E '(scan shift|reset x): ' $(CHECK_OUT)/$(1).log | sed -E 's/^.*((scan shift|reset x): )/\1/'); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL the simulation ran past $(CHECK_TIMEOUT) s, see $(CHECK_OUT)/$(1).log"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "$@: FAIL $${line:-the simulator stopped with exit $$status, see $(CHECK_OUT)/$(1).log}"; exit 1; \
	elif ! grep -q -E '$(5)' $(CHECK_OUT)/$(1).log; then \
	  echo "$@: FAIL the bench ended without its result line, see $(CHECK_OUT)/$(1).log"; exit 1; \
	fi
	@echo "$@: $$(grep -m 1 -E '$(5)' $(CHECK_OUT)/$(1).log)"
endef

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The final netlists keep the chains stitched after the first placement, so
# the stitch reports give their lengths. Their count must match the netlist.
SCAN_BENCH          := $(source_root)tests/scan/scan_shift_check.sv
CHAIN_LENGTHS       := $(source_root)tests/scan/chain_lengths.tcl

# The bench takes its chain count from the lengths, which match the netlist
scan_settings = -G CHAINS=$$(wc -l < $(CHECK_OUT)/$(1).lengths) \
                +lengths=$(CHECK_OUT)/$(1).lengths +report=$(CHECK_OUT)/$(1).rpt
SCAN_PASS           := ^scan shift: .* chains .* pass

check-scan: check-scan-bank check-scan-top

check-scan-bank: $(CELL_MODELS)
	$(call require,$(BANK_FINAL_NETLIST) $(BANK_STITCH_REPORT))
	@mkdir -p $(CHECK_OUT)
	@tclsh $(CHAIN_LENGTHS) $(CHECK_OUT)/scan_bank.lengths $(BANK_FINAL_NETLIST) $(BANK_STITCH_REPORT) > /dev/null
	$(call gate_sim,scan_bank,$(SCAN_BENCH) $(source_root)tests/scan/tobago_bank_scan_tb.sv,$(BANK_FINAL_NETLIST),$(call scan_settings,scan_bank),$(SCAN_PASS))

check-scan-top: $(CELL_MODELS)
	$(call require,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(BANK_STITCH_REPORT) $(TOP_STITCH_REPORT))
	@mkdir -p $(CHECK_OUT)
	@tclsh $(CHAIN_LENGTHS) $(CHECK_OUT)/scan_top.lengths $(TOP_FINAL_NETLIST) $(BANK_STITCH_REPORT) $(TOP_STITCH_REPORT) 4 > /dev/null
	$(call gate_sim,scan_top,$(SCAN_BENCH) $(source_root)tests/scan/tobago_bpu_scan_tb.sv,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST),$(call scan_settings,scan_top),$(SCAN_PASS))

# -----------------------------------------------------------------------------
# Reset from X
# -----------------------------------------------------------------------------
RESET_PASS          := ^reset x: .* known for
RESET_BANK_BENCH    ?= $(source_root)tests/reset/tobago_bank_reset_tb.sv
RESET_TOP_BENCH     ?= $(source_root)tests/reset/tobago_bpu_reset_tb.sv

check-reset-x: check-reset-x-bank-synth check-reset-x-bank-final \
               check-reset-x-top-synth check-reset-x-top-final

check-reset-x-bank-synth: $(CELL_MODELS)
	$(call require,$(BANK_SYNTH_NETLIST))
	$(call gate_sim,reset_bank_synth,$(RESET_BANK_BENCH),$(BANK_SYNTH_NETLIST),,$(RESET_PASS))

check-reset-x-bank-final: $(CELL_MODELS)
	$(call require,$(BANK_FINAL_NETLIST))
	$(call gate_sim,reset_bank_final,$(RESET_BANK_BENCH),$(BANK_FINAL_NETLIST),,$(RESET_PASS))

check-reset-x-top-synth: $(CELL_MODELS)
	$(call require,$(BANK_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST))
	$(call gate_sim,reset_top_synth,$(RESET_TOP_BENCH),$(BANK_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST),,$(RESET_PASS))

check-reset-x-top-final: $(CELL_MODELS)
	$(call require,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(RESET_TOP_BENCH))
	$(call gate_sim,reset_top_final,$(RESET_TOP_BENCH),$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST),,$(RESET_PASS))

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Routed levels are timed with their extracted parasitics and propagated
# clocks. A placed level has no clock tree, so its clocks stay ideal and its
# parasitics are estimated from the placement. CORNER in a parasitics file's
# name stands for slow or fast, so that each corner is timed with its own
# extraction.
ifeq ($(CHECK_STAGE),final)
BANK_SPEF           ?= build/bank/tobago_bank_CORNER.spef
TOP_SPEF            ?= build/top/tobago_bpu_CORNER.spef
FLAT_CLOCKS         ?= propagated
else
BANK_SPEF           ?= $(CHECK_ROOT)/estimated/bank_$(CHECK_STAGE).spef
TOP_SPEF            ?= $(CHECK_ROOT)/estimated/top_$(CHECK_STAGE).spef
FLAT_CLOCKS         ?= ideal
endif
FLAT_MODES          ?= func bist shift
FLAT_SDC            ?= none

# Estimates are made again on every run, because they take seconds
check-estimated-parasitics:
	$(call require,build/bank/$(CHECK_STAGE).odb build/top/$(CHECK_STAGE).odb build/bank/tobago_bank_slow.lib)
	@mkdir -p $(CHECK_ROOT)/estimated
	@DATABASE=build/bank/$(CHECK_STAGE).odb SPEF=$(CHECK_ROOT)/estimated/bank_$(CHECK_STAGE).spef \
	  $(PNR) -log $(CHECK_ROOT)/estimated/bank_$(CHECK_STAGE).log scripts/estimate_parasitics.tcl > /dev/null 2>&1 || \
	  { echo "$@: FAIL no bank estimate, see $(CHECK_ROOT)/estimated/bank_$(CHECK_STAGE).log"; exit 1; }
	@DATABASE=build/top/$(CHECK_STAGE).odb EXTRA_LIBERTY=build/bank/tobago_bank_slow.lib SIGNAL_LAYERS=M2-M7 \
	  SPEF=$(CHECK_ROOT)/estimated/top_$(CHECK_STAGE).spef \
	  $(PNR) -log $(CHECK_ROOT)/estimated/top_$(CHECK_STAGE).log scripts/estimate_parasitics.tcl > /dev/null 2>&1 || \
	  { echo "$@: FAIL no top estimate, see $(CHECK_ROOT)/estimated/top_$(CHECK_STAGE).log"; exit 1; }

check-flat-timing: check-flat-timing-slow check-flat-timing-fast

check-flat-timing-slow check-flat-timing-fast: check-flat-timing-%: $(if $(filter final,$(CHECK_STAGE)),,check-estimated-parasitics)
	$(call require,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(subst CORNER,$*,$(TOP_SPEF) $(BANK_SPEF)))
	@mkdir -p $(CHECK_OUT)
	@FLAT_CORNER=$* FLAT_MODES="$(FLAT_MODES)" FLAT_SDC=$(FLAT_SDC) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_BANK_NETLIST=$(BANK_FINAL_NETLIST) \
	  FLAT_TOP_SPEF=$(subst CORNER,$*,$(TOP_SPEF)) FLAT_BANK_SPEF=$(subst CORNER,$*,$(BANK_SPEF)) FLAT_REPORT=$(CHECK_OUT)/flat_timing_$*.rpt \
	  timeout $(CHECK_TIMEOUT) $(TIMER) -log $(CHECK_OUT)/flat_timing_$*.log scripts/flat_timing.tcl \
	  > $(CHECK_OUT)/flat_timing_$*.out 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^flat timing: .*no negative slack' $(CHECK_OUT)/flat_timing_$*.out; then \
	  line=$$(grep -m 1 -E '^flat timing: FAIL|ERROR' $(CHECK_OUT)/flat_timing_$*.out); \
	  echo "$@: $${line:-FAIL the timer stopped with exit $$status, see $(CHECK_OUT)/flat_timing_$*.out}"; exit 1; \
	fi
	@echo "$@: $$(grep -m 1 '^flat timing: ' $(CHECK_OUT)/flat_timing_$*.out)"

# -----------------------------------------------------------------------------
# BIST through every partition
# -----------------------------------------------------------------------------
# The top netlist runs with the bank netlist at all four instances. The
# testbench's BIST run starts March C- from a configuration packet, judges
# status page 0 and the run's length against its model, and plants single
# faults. The own bench then gives one macro of each bank a stuck bit at once.
BIST_FAULTS         ?= $(source_root)tests/gate/bist_faults.txt
BIST_FAULT_SOURCES  := $(source_root)rtl/tobago_pkg.sv $(MACRO_MODELS) -v $(CELL_MODELS)
BENCH_SOURCES       := $(source_root)model/tobago_model.sv $(source_root)tb/tobago_tb.sv

# $(call bist_sim,NAME,SOURCES,TOP,PLUSARGS,PASS LINE)
# The testbench reports its faults as ERROR lines and ends with exit 0, so
# only its pass line passes.
define bist_sim
	@mkdir -p $(CHECK_OUT)
	@timeout $(CHECK_TIMEOUT) $(SIM_GATE) $(2) --top $(3) $(4) > $(CHECK_OUT)/$(1).log 2>&1; \
	status=$$?; \
	line=$$(grep -m 1 -E '^ERROR edge|bist gate: |watchdog' $(CHECK_OUT)/$(1).log | sed -E 's/^.*(bist gate: )/\1/'); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL the simulation ran past $(CHECK_TIMEOUT) s, see $(CHECK_OUT)/$(1).log"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "$@: FAIL $${line:-the simulator stopped with exit $$status, see $(CHECK_OUT)/$(1).log}"; exit 1; \
	elif ! grep -q -E '$(5)' $(CHECK_OUT)/$(1).log; then \
	  echo "$@: FAIL $${line:-the bench ended without its result line, see $(CHECK_OUT)/$(1).log}"; exit 1; \
	fi
endef

check-bist-gate: check-bist-gate-bench check-bist-gate-macros

check-bist-gate-bench: $(CELL_MODELS)
	$(call require,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	$(call bist_sim,bist_bench,$(GATE_SOURCES) $(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(BENCH_SOURCES),tobago_tb,+test=bist,^BENCH PASS)
	@echo "$@: BENCH PASS, BIST runs done after $$(awk '/^BIST done after/ { print $$4 }' $(CHECK_OUT)/bist_bench.log | paste -s -d ' ') cycles"

# -----------------------------------------------------------------------------
# Capture through every macro collar
# -----------------------------------------------------------------------------
# The testbench's capture run on the final netlists: in test mode each lookup
# puts its macro's pins on the collar's observe XOR, the compactor captures the
# word at one scan_clk edge, and the read bypass hands it to the tag compare.
# The words checked are the ones the RTL capture run checks, for all seven
# macros of each bank.
check-capture-gate: $(CELL_MODELS)
	$(call require,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	$(call bist_sim,capture_bench,$(GATE_SOURCES) $(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(BENCH_SOURCES),tobago_tb,+test=capture,^BENCH PASS)
	@echo "$@: BENCH PASS, $$(grep -m 1 '^capture: .* predictions checked' $(CHECK_OUT)/capture_bench.log)"

check-bist-gate-macros: $(CELL_MODELS)
	$(call require,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(BIST_FAULTS))
	$(call bist_sim,bist_macros,$(BIST_FAULT_SOURCES) $(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(source_root)tests/gate/tobago_bpu_bist_tb.sv,tobago_bpu_bist_tb,+faults=$(BIST_FAULTS),^bist gate: .* reported exactly)
	@echo "$@: $$(grep -m 1 '^bist gate: ' $(CHECK_OUT)/bist_macros.log)"

# -----------------------------------------------------------------------------
# Clock figures
# -----------------------------------------------------------------------------
# Insertion delay and skew at the port registers of each bank instance and of
# the spine, in every mode, and the SLVT share of both levels. Each corner
# reads the parasitics written for it.
CLOCK_MODES         ?= func bist shift
CLOCK_TOP_SPEF      ?= build/top/tobago_bpu_$*.spef
CLOCK_BANK_SPEF     ?= build/bank/tobago_bank_$*.spef

report-clocks: report-clocks-slow report-clocks-fast

report-clocks-slow report-clocks-fast: report-clocks-%:
	$(call require,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(CLOCK_TOP_SPEF) $(CLOCK_BANK_SPEF))
	@mkdir -p $(CHECK_OUT)
	@CLOCK_CORNER=$* CLOCK_MODES="$(CLOCK_MODES)" \
	  CLOCK_TOP_NETLIST=$(TOP_FINAL_NETLIST) CLOCK_BANK_NETLIST=$(BANK_FINAL_NETLIST) \
	  CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) CLOCK_BANK_SPEF=$(CLOCK_BANK_SPEF) \
	  CLOCK_REPORT=$(CHECK_OUT)/clock_figures_$*.rpt \
	  timeout $(CHECK_TIMEOUT) $(TIMER) -log $(CHECK_OUT)/clock_figures_$*.log scripts/clock_figures.tcl \
	  > $(CHECK_OUT)/clock_figures_$*.out 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^clock figures: .* corner' $(CHECK_OUT)/clock_figures_$*.out; then \
	  line=$$(grep -m 1 -E '^clock figures: FAIL|ERROR' $(CHECK_OUT)/clock_figures_$*.out); \
	  echo "$@: $${line:-FAIL the timer stopped with exit $$status, see $(CHECK_OUT)/clock_figures_$*.out}"; exit 1; \
	fi
	@echo "$@: $$(grep -m 1 '^clock figures: ' $(CHECK_OUT)/clock_figures_$*.out)"

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
# The specification allows at most 25% SLVT cells in each level. The floorplan
# check counts them at detailed placement; this check counts each final
# netlist, clock tree, repairs, hold buffers and spares included, and tells
# where they went.
SLVT_MAX            ?= 25

check-slvt:
	$(call require,$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	@mkdir -p $(CHECK_OUT)
	@python3 scripts/slvt_report.py bank=$(BANK_FINAL_NETLIST) top=$(TOP_FINAL_NETLIST) \
	  --max $(SLVT_MAX) --out $(CHECK_OUT)/slvt.rpt > $(CHECK_OUT)/slvt.out 2>&1 || \
	  { echo "$@: $$(grep -m 1 'FAIL' $(CHECK_OUT)/slvt.out)"; exit 1; }
	@echo "$@: $$(grep 'slvt report:' $(CHECK_OUT)/slvt.out | sed 's/slvt report: //' | paste -sd ';' -)"

# -----------------------------------------------------------------------------
# Outline measurement
# -----------------------------------------------------------------------------
# Global-route use per layer and along the spine's height with its map, pins
# against free tracks at the two edges, row use of the spine and what lies in
# the channels between the banks, from the top's database after its repair at
# global route and the merged GDS (run record 20).
OUTLINE_OUT         ?= $(CHECK_ROOT)/outline

report-outline:
	$(call require,build/top/global_route.odb build/top/tobago_bpu.gds $(BANK)/tobago_bank_slow.lib)
	@mkdir -p $(OUTLINE_OUT)
	@OUTLINE_DB=build/top/global_route.odb OUTLINE_DIR=$(OUTLINE_OUT) \
	  timeout $(CHECK_TIMEOUT) $(PNR) -log $(OUTLINE_OUT)/dump.log scripts/outline_dump.tcl > $(OUTLINE_OUT)/dump.out 2>&1 || \
	  { echo "$@: FAIL the global route stopped, see $(OUTLINE_OUT)/dump.out"; exit 1; }
	@$(KLAYOUT_PYTHON) scripts/outline_usage.py $(OUTLINE_OUT) --gds build/top/tobago_bpu.gds > $(OUTLINE_OUT)/usage.out 2>&1 || \
	  { echo "$@: FAIL $$(tail -1 $(OUTLINE_OUT)/usage.out)"; exit 1; }
	@echo "$@: $(OUTLINE_OUT)/usage.rpt and usage.png"

# -----------------------------------------------------------------------------
# Macro sides
# -----------------------------------------------------------------------------
# Pins, routes, rows, taps, grid and rules at every side of the bank's macros,
# from its routed database and its database after repair at global route,
# which is routed globally again.
HALO_OUT            ?= $(CHECK_ROOT)/halo
HALO_DB             ?= build/bank/final.odb
HALO_GR_DB          ?= build/bank/global_route.odb
HALO_SECTIONS       := 1 2 3 4 5 6 7 8 9

report-halo:
	$(call require,$(HALO_DB) $(HALO_GR_DB))
	@mkdir -p $(HALO_OUT)
	@rm -f $(HALO_OUT)/facts.txt $(HALO_OUT)/halo.rpt
	@HALO_DB=$(HALO_DB) HALO_GR_DB=$(HALO_GR_DB) HALO_DIR=$(HALO_OUT) \
	  timeout $(CHECK_TIMEOUT) $(PNR) -log $(HALO_OUT)/dump.log scripts/halo_dump.tcl > $(HALO_OUT)/dump.out 2>&1 || \
	  { echo "$@: FAIL the facts were not written, see $(HALO_OUT)/dump.out"; exit 1; }
	@python3 scripts/halo_usage.py $(HALO_OUT) > $(HALO_OUT)/usage.out 2>&1 || \
	  { echo "$@: FAIL $$(tail -1 $(HALO_OUT)/usage.out)"; exit 1; }
	@for section in $(HALO_SECTIONS); do \
	  grep -q "^$$section\. " $(HALO_OUT)/halo.rpt || { echo "$@: FAIL section $$section is missing from $(HALO_OUT)/halo.rpt"; exit 1; }; \
	done
	@echo "$@: $(HALO_OUT)/halo.rpt"

# -----------------------------------------------------------------------------
# Hold repair by endpoint class
# -----------------------------------------------------------------------------
# The hold buffers of each level by the class of their chain, and the hold
# slack of each class at the fast corner after repair at global route and
# after routing. One session a level, stage and mode, run side by side.
HOLD_OUT            ?= $(CHECK_ROOT)/hold
HOLD_BANK_DIR       ?= build/bank
HOLD_TOP_DIR        ?= build/top
HOLD_MODES          ?= func bist shift
HOLD_SLACK_LIMIT    ?= 120
HOLD_NEAR           ?= 55
HOLD_JOBS           ?= 6
HOLD_TIMEOUT        ?= 900
TOP_HOOK            ?= tools/top_hook.tcl

HOLD_BANK_INPUTS    := $(HOLD_BANK_DIR)/global_route.odb $(HOLD_BANK_DIR)/final.odb \
                       $(HOLD_BANK_DIR)/tobago_bank_fast.spef $(HOLD_BANK_DIR)/tobago_bank_fast.lib \
                       $(HOLD_BANK_DIR)/tobago_bank.lef
HOLD_TOP_INPUTS     := $(HOLD_TOP_DIR)/global_route.odb $(HOLD_TOP_DIR)/final.odb \
                       $(HOLD_TOP_DIR)/tobago_bpu_fast.spef $(TOP_HOOK)
HOLD_SESSIONS       := hold-cells-bank hold-cells-top \
                       $(foreach level,bank top,$(foreach stage,global_route routed,$(foreach mode,$(HOLD_MODES),hold-slack-$(level)-$(stage)-$(mode))))

hold_dir      = $(if $(filter top,$(1)),$(HOLD_TOP_DIR),$(HOLD_BANK_DIR))
hold_database = $(call hold_dir,$(1))/$(if $(filter routed,$(2)),final,global_route).odb
hold_spef     = $(call hold_dir,$(1))/$(if $(filter top,$(1)),tobago_bpu,tobago_bank)_fast.spef

# $(call hold_session,NAME,SCRIPT,RESULT LINE,SETTINGS)
define hold_session
	@mkdir -p $(HOLD_OUT)
	@$(4) timeout $(HOLD_TIMEOUT) $(PNR) -log $(HOLD_OUT)/$(1).log $(2) > $(HOLD_OUT)/$(1).out 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL the session ran past $(HOLD_TIMEOUT) s, see $(HOLD_OUT)/$(1).out"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "$@: FAIL the session stopped with exit $$status, see $(HOLD_OUT)/$(1).out"; exit 1; \
	elif ! grep -q '^$(3)' $(HOLD_OUT)/$(1).out; then \
	  echo "$@: FAIL the session ended without its result line, see $(HOLD_OUT)/$(1).out"; exit 1; \
	fi
	@echo "$@: $$(grep -m 1 '^$(3)' $(HOLD_OUT)/$(1).out)"
endef

report-hold:
	$(call require,$(HOLD_BANK_INPUTS) $(HOLD_TOP_INPUTS))
	@test -n "$(strip $(HOLD_MODES))" || { echo "$@: FAIL no modes given"; exit 1; }
	@for mode in $(HOLD_MODES); do \
	  for file in constraints/tobago_bank_$$mode.sdc constraints/tobago_bpu_$$mode.sdc; do \
	    test -r $$file || { echo "$@: FAIL cannot read $$file"; exit 1; }; \
	  done; \
	done
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/hold.rpt $(HOLD_OUT)/cells_*.txt $(HOLD_OUT)/slack_*.txt
	@$(MAKE) --no-print-directory -f checks.mk -j $(HOLD_JOBS) $(HOLD_SESSIONS) || \
	  { echo "$@: FAIL a session failed, see the lines above"; exit 1; }
	@python3 scripts/hold_report.py $(HOLD_OUT) --modes "$(HOLD_MODES)" \
	  --limit $(HOLD_SLACK_LIMIT) --near $(HOLD_NEAR) \
	  --source bank=$(HOLD_BANK_DIR) --source top=$(HOLD_TOP_DIR) > $(HOLD_OUT)/report.out 2>&1 || \
	  { echo "$@: $$(tail -1 $(HOLD_OUT)/report.out)"; exit 1; }
	@echo "$@: $(HOLD_OUT)/hold.rpt"

hold-cells-bank hold-cells-top: hold-cells-%:
	$(call hold_session,cells_$*,scripts/hold_classes.tcl,hold classes: ,\
	  HOLD_DUMP=$(HOLD_OUT)/cells_$*.txt HOLD_DB=$(call hold_dir,$*)/final.odb \
	  $(if $(filter top,$*),HOLD_BANK_LEF=$(HOLD_BANK_DIR)/tobago_bank.lef))

# The stem is LEVEL-STAGE-MODE
hold-slack-%:
	$(call hold_session,slack_$(subst -,_,$*),scripts/hold_slack.tcl,hold slack: ,\
	  HOLD_LEVEL=$(word 1,$(subst -, ,$*)) HOLD_STAGE=$(word 2,$(subst -, ,$*)) HOLD_MODE=$(word 3,$(subst -, ,$*)) \
	  HOLD_DUMP=$(HOLD_OUT)/slack_$(subst -,_,$*).txt HOLD_SLACK_LIMIT=$(HOLD_SLACK_LIMIT) \
	  HOLD_DB=$(call hold_database,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  HOLD_SPEF=$(call hold_spef,$(word 1,$(subst -, ,$*))) \
	  HOLD_BANK_LIBERTY=$(HOLD_BANK_DIR)/tobago_bank_fast.lib TOP_HOOK=$(TOP_HOOK))

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# Each case gives one check a bad input, and the check must fail on it with
# the line given. The netlist faults are written from the placed bank. The
# timing case runs at the fast corner, which the placed design passes.
FAULTS              := $(CHECK_ROOT)/faults
FAULT_DATABASE      ?= build/bank/detail.odb
FAULT_NETLIST       ?= build/bank/detail.v
FAULT_CASES         := scan-broken scan-joined scan-inverter scan-report \
                       reset-unreset flat-negative flat-no-spef bist-status \
                       capture-stuck slvt-over

.PHONY: $(addprefix own-fault-,$(FAULT_CASES))

check-own-faults: $(addprefix own-fault-,$(FAULT_CASES))

# $(call plant,FAULT)
define plant
	$(call require,$(FAULT_DATABASE))
	@mkdir -p $(FAULTS)
	@NETLIST_FAULT=$(1) DATABASE=$(FAULT_DATABASE) NETLIST=$(FAULTS)/$(1).v \
	  $(PNR) -log $(FAULTS)/$(1).plant.log tests/cases/netlist_fault.tcl > /dev/null 2>&1 || \
	  { echo "$@: FAIL the fault was not planted, see $(FAULTS)/$(1).plant.log"; exit 1; }
endef

# $(call expect_failure,CASE,LINE,TARGET AND SETTINGS)
define expect_failure
	@mkdir -p $(FAULTS)
	@if $(MAKE) --no-print-directory -f checks.mk $(3) CHECK_OUT=$(FAULTS)/$(1) > $(FAULTS)/$(1).log 2>&1; then \
	  echo "$@: FAIL the check passed a bad input, see $(FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -q -F -- '$(2)' $(FAULTS)/$(1).log || \
	  { echo "$@: FAIL the check failed without the line '$(2)', see $(FAULTS)/$(1).log"; exit 1; }
	@echo "$@: fails as it must: $$(grep -m 1 -F -- '$(2)' $(FAULTS)/$(1).log)"
endef

own-fault-scan-broken:
	$(call plant,scan_broken)
	$(call expect_failure,scan_broken,scan_out[3] is still unknown,check-scan-bank BANK_FINAL_NETLIST=$(FAULTS)/scan_broken.v)

own-fault-scan-joined:
	$(call plant,scan_joined)
	$(call expect_failure,scan_joined,chain 1 holds,check-scan-bank BANK_FINAL_NETLIST=$(FAULTS)/scan_joined.v)

own-fault-scan-inverter:
	$(call plant,scan_inverter)
	$(call expect_failure,scan_inverter,chain 2 of,check-scan-bank BANK_FINAL_NETLIST=$(FAULTS)/scan_inverter.v)

# Chain 5 is listed one flop short
own-fault-scan-report:
	$(call require,$(FAULT_NETLIST) $(BANK_STITCH_REPORT))
	@mkdir -p $(FAULTS)
	@awk '$$1 == "scan_in[5]" { $$0 = sprintf("%-14s %-14s %4d", $$1, $$2, $$3 - 1) } { print }' \
	  $(BANK_STITCH_REPORT) > $(FAULTS)/scan_report.rpt
	$(call expect_failure,scan_report,the stitch report says,check-scan-bank BANK_FINAL_NETLIST=$(FAULT_NETLIST) BANK_STITCH_REPORT=$(FAULTS)/scan_report.rpt)

own-fault-reset-unreset:
	$(call plant,reset_unreset)
	$(call expect_failure,reset_unreset,control outputs are unknown: response_valid x,check-reset-x-bank-final BANK_FINAL_NETLIST=$(FAULTS)/reset_unreset.v)

own-fault-flat-negative:
	$(call expect_failure,flat_negative,negative slack at fast: func setup,check-flat-timing-fast CHECK_STAGE=detail FLAT_MODES=func FLAT_SDC=tests/cases/flat_timing_uncertainty.sdc)

own-fault-flat-no-spef:
	$(call expect_failure,flat_no_spef,cannot read $(FAULTS)/absent.spef,check-flat-timing-fast CHECK_STAGE=detail TOP_SPEF=$(FAULTS)/absent.spef)

# Bank 2's T4 fault is expected at the flag of T3
own-fault-bist-status:
	$(call expect_failure,bist_status,status page 0 fail flags 8040201,check-bist-gate-macros BIST_FAULTS=tests/cases/bist_wrong_status.txt)

# T1's compactor bit 3 never captures the observe word, in every bank instance
own-fault-capture-stuck:
	$(call plant,compactor_stuck)
	$(call expect_failure,capture_stuck,capture: bank 0 table 1,check-capture-gate BANK_FINAL_NETLIST=$(FAULTS)/compactor_stuck.v)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# The spares of each level by kind and cluster, the distance from every
# register to the nearest complete cluster, the ties of their inputs, the
# final database and netlist against the spares as placed at the floorplan,
# and the global-route use over each cluster after repair at global route.
# Use counts against the capacity left after the bank's 25% adjustment, so a
# cluster at 100% still has a quarter of the tracks free for an ECO's wires.
SPARE_REACH_UM      ?= 20.0
SPARE_ROUTE_MAX_PCT ?= 100
SPARE_BANK_DIR      ?= build/bank
SPARE_TOP_DIR       ?= build/top
SPARE_BANK_FINAL_DB ?= $(SPARE_BANK_DIR)/final.odb
SPARE_TOP_FINAL_DB  ?= $(SPARE_TOP_DIR)/final.odb
SPARE_BANK_GR_DB    ?= $(SPARE_BANK_DIR)/global_route.odb
SPARE_TOP_GR_DB     ?= $(SPARE_TOP_DIR)/global_route.odb
SPARE_BANK_NETLIST  ?= $(SPARE_BANK_DIR)/final.v
SPARE_TOP_NETLIST   ?= $(SPARE_TOP_DIR)/tobago_bpu_final.v
SPARE_BANK_REPORT   ?= $(SPARE_BANK_DIR)/spares.rpt
SPARE_TOP_REPORT    ?= $(SPARE_TOP_DIR)/spares.rpt
SPARE_TOP_USED      ?=

.PHONY: report-spares report-spares-bank report-spares-top check-spare-faults report-spare-clock

# $(call spare_report,LEVEL,FLOORPLAN DATABASE,FINAL DATABASE,NETLIST,REPORT,GLOBAL ROUTE DATABASE[,ECO RECORD])
# The facts, logs and the script's output lie beside the report. An ECO's
# record of the spares it used makes them count as used.
define spare_report
	$(call require,$(2) $(3) $(4) $(6) $(7))
	@mkdir -p $(dir $(5))
	@rm -f $(5) $(basename $(5)).facts $(basename $(5)).out
	@SPARE_FLOORPLAN_DB=$(2) SPARE_FINAL_DB=$(3) SPARE_GR_DB=$(6) SPARE_FACTS=$(basename $(5)).facts \
	  timeout $(CHECK_TIMEOUT) $(PNR) -log $(basename $(5))_dump.log scripts/spare_dump.tcl \
	  > $(basename $(5))_dump.out 2>&1 || \
	  { echo "$@: FAIL the spare facts were not written, see $(basename $(5))_dump.out"; exit 1; }
	@python3 scripts/spare_report.py $(basename $(5)).facts $(5) --level $(1) --netlist $(4) \
	  --reach $(SPARE_REACH_UM) --route-max $(SPARE_ROUTE_MAX_PCT) $(if $(7),--used $(7)) > $(basename $(5)).out 2>&1; \
	status=$$?; \
	sed 's/^/$@: /' $(basename $(5)).out; \
	exit $$status
endef

# Both levels run even when the bank fails
report-spares:
	@failed=0; \
	for level in bank top; do \
	  $(MAKE) --no-print-directory -f checks.mk report-spares-$$level || failed=1; \
	done; \
	test $$failed -eq 0

report-spares-bank:
	$(call spare_report,bank,$(SPARE_BANK_DIR)/floorplan.odb,$(SPARE_BANK_FINAL_DB),$(SPARE_BANK_NETLIST),$(SPARE_BANK_REPORT),$(SPARE_BANK_GR_DB))

report-spares-top:
	$(call spare_report,top,$(SPARE_TOP_DIR)/floorplan.odb,$(SPARE_TOP_FINAL_DB),$(SPARE_TOP_NETLIST),$(SPARE_TOP_REPORT),$(SPARE_TOP_GR_DB),$(SPARE_TOP_USED))

# Each case is a copy of the bank's final database with one spare removed,
# one resized or one cluster moved 40 um, or the bank's own databases held to
# a global-route limit of 50 %, and the bank's report must fail on it with
# the line given.
SPARE_FAULTS        := $(FAULTS)/spares
SPARE_FAULT_CASES   := removed resized moved route-full

check-spare-faults: $(addprefix spare-fault-,$(SPARE_FAULT_CASES))

.PHONY: $(addprefix spare-fault-,$(SPARE_FAULT_CASES))

# $(call plant_spare,FAULT)
define plant_spare
	$(call require,$(SPARE_BANK_FINAL_DB))
	@mkdir -p $(SPARE_FAULTS)
	@SPARE_FAULT=$(1) SPARE_FLOORPLAN_DB=$(SPARE_BANK_DIR)/floorplan.odb SPARE_FINAL_DB=$(SPARE_BANK_FINAL_DB) \
	  SPARE_GR_DB=$(SPARE_BANK_GR_DB) SPARE_FAULT_DB=$(SPARE_FAULTS)/$(1).odb \
	  $(PNR) -log $(SPARE_FAULTS)/$(1).plant.log scripts/spare_dump.tcl > $(SPARE_FAULTS)/$(1).plant.out 2>&1 || \
	  { echo "$@: FAIL the fault was not planted, see $(SPARE_FAULTS)/$(1).plant.out"; exit 1; }
endef

spare_fault_settings = SPARE_BANK_FINAL_DB=$(SPARE_FAULTS)/$(1).odb SPARE_BANK_REPORT=$(SPARE_FAULTS)/$(1).rpt

spare-fault-removed:
	$(call plant_spare,removed)
	$(call expect_failure,spare_removed,is missing from the final database,report-spares-bank $(call spare_fault_settings,removed))

spare-fault-resized:
	$(call plant_spare,resized)
	$(call expect_failure,spare_resized,was resized from NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R,report-spares-bank $(call spare_fault_settings,resized))

spare-fault-moved:
	$(call plant_spare,moved)
	$(call expect_failure,spare_moved,moved by +0.000 ,report-spares-bank $(call spare_fault_settings,moved))

spare-fault-route-full:
	$(call expect_failure,spare_route_full,above the limit of 50 %,report-spares-bank SPARE_ROUTE_MAX_PCT=50 SPARE_BANK_REPORT=$(SPARE_FAULTS)/route_full.rpt)

# Clock arrival of each spare flop against the other registers of its leaf,
# and the spares' power, at SS in func
report-spare-clock:
	$(call require,build/bank/final.odb build/bank/final.spef build/top/final.odb build/top/tobago_bpu_slow.spef)
	@for level in bank top; do \
	  SPARE_LEVEL=$$level SPARE_CLOCK_REPORT=build/$$level/spare_clock.rpt \
	    timeout $(CHECK_TIMEOUT) $(PNR) -log build/$$level/spare_clock.log scripts/spare_clock.tcl \
	    > build/$$level/spare_clock.out 2>&1 || { echo "$@: FAIL $$level, see build/$$level/spare_clock.out"; exit 1; }; \
	  echo "$@: $$level: $$(grep '^flops' build/$$level/spare_clock.rpt); $$(grep '^spares' build/$$level/spare_clock.rpt)"; \
	done

own-fault-slvt-over:
	$(call expect_failure,slvt_over,top 40.00% SLVT,check-slvt TOP_FINAL_NETLIST=tests/cases/slvt_over.v)
