# =============================================================================
# eco.mk
# Tool commands of the ECO stage
# =============================================================================

# -----------------------------------------------------------------------------
# Patch mapping onto spare kinds
# -----------------------------------------------------------------------------
# $(ECO_SYNTH_SCRIPT) PATCH_LOGIC.v OUTPUT.v SPARES.tcl BARRED_KINDS
ECO_SYNTH_SCRIPT := $(SYNTH) tools/eco_synth.tcl

# -----------------------------------------------------------------------------
# Layout hook
# -----------------------------------------------------------------------------
# Gives the change's nets their layer range (eco_hold_layers NETS RANGE)
ECO_HOOK := tools/eco_hook.tcl
