# =============================================================================
# top_hook.tcl
# laypnr settings of the top level's repair stages
# =============================================================================

# laypnr buffers nets that run over or into hardened blocks against crosstalk,
# which no sign-off limit asks for. At the top that added 6,613 buffers in the
# first repair at global route, so those cures are turned off. The setting is
# kept in the database.
set_signoff_parts -noise_cures 0

# By default laypnr's hold repair also pads ends that meet the margin narrowly.
# At the top that padding added about 3,800 buffers to the scan links alone
# (run record 22), so it repairs only the ends that miss the margin.
set hold_repair_options {-hold_missed_only}
