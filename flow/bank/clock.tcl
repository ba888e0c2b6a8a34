# =============================================================================
# clock.tcl
# Bank repair behind the clock tree at both corners
# =============================================================================

source flow/common/scenes.tcl
source flow/common/cells.tcl
read_db build/bank/tree.odb

# The port budgets count from the mean clock arrival at the registers, which
# the constraints take once the tree is built. Every sign-off mode is read,
# so that hold is repaired in shift too.
set ::clock_tree_built 1
set modes {func bist shift}
define_mode_scenes tobago_bank $modes
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
read_mode_constraints tobago_bank $modes
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_scenes build/bank/timing_clock.rpt $modes
report_clock_skew -setup -digits 1 >> build/bank/timing_clock.rpt
report_clock_skew -hold -digits 1 >> build/bank/timing_clock.rpt
report_cells build/bank/cells_clock.rpt

write_db build/bank/clock.odb
