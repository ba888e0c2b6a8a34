# =============================================================================
# tools.mk
# Tool commands used by the Makefile
# =============================================================================

THREADS       := 4

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(SYNTH_SCRIPT) LEVEL OUTPUT_DIR SOURCES..  (LEVEL is bank or top)
SYNTH         := gatesyn
SYNTH_SCRIPT  := $(SYNTH) tools/synth.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# $(PNR) -log LOG SCRIPT
PNR           := laypnr -threads $(THREADS) -no_splash -exit

# $(TIMER) -log LOG SCRIPT  (netlists linked from Liberty, for timing alone)
TIMER         := $(PNR)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# $(SIM) -f FILES --top TOP --seed N
SIM           := poppy sim

# $(SIM_GATE) FILES.. -v CELL_MODELS --top TOP [+PLUSARGS]
# Netlists start from X with the cell models' timing checks and delays off.
SIM_GATE      := $(SIM) -nospecify --timescale 1ns/1ps --threads $(THREADS)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# $(EQUIV_BANK) NETLIST STAGES_DIR SOURCES..
EQUIV         := eqcheck
EQUIV_BANK    := tools/eqcheck_bank.sh

# -----------------------------------------------------------------------------
# Layout stream
# -----------------------------------------------------------------------------
# DATABASE=ODB GDS=FILE $(PNR) -log LOG $(GDS_SCRIPT)
GDS_SCRIPT    := tools/write_gds.tcl
