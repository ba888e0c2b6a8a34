# =============================================================================
# timing.tcl
# Bank timing of the routed design, extracted, every scene
# =============================================================================

source flow/common/scenes.tcl
read_db build/bank/final.odb

set ::clock_tree_built 1
set modes {func bist shift}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The platform has one set of extraction rules, which serves both corners.
# The file is read before the constraints, so that the port budgets find the
# mean clock arrival on extracted wires, and again for the scenes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/bank/final.spef
read_spef build/bank/final.spef

define_mode_scenes tobago_bank $modes
read_spef build/bank/final.spef

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_scenes build/bank/timing_route.rpt $modes
report_clock_skew -setup -digits 1 >> build/bank/timing_route.rpt
report_clock_skew -hold -digits 1 >> build/bank/timing_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> build/bank/timing_route.rpt
