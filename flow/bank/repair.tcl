# =============================================================================
# repair.tcl
# Bank setup repair after placement at both corners
# =============================================================================

source flow/common/scenes.tcl
source flow/common/cells.tcl
read_db build/bank/detail.odb

# bist is timed beside func because its case analysis selects slower arcs
# through the collar and bypass gates than func does.
set modes {func bist}
define_mode_scenes tobago_bank $modes
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15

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
report_scenes build/bank/timing_place.rpt $modes
report_cells build/bank/cells_place.rpt

write_db build/bank/repair.odb
