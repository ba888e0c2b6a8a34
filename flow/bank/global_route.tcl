# =============================================================================
# global_route.tcl
# Bank global route and repair on its estimates
# =============================================================================

source flow/common/scenes.tcl
source flow/common/cells.tcl
read_db build/bank/clock.odb

set ::clock_tree_built 1
set modes {func bist shift}
define_mode_scenes tobago_bank $modes
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The bank stops at M6, and the top owns M7 and above. The route stops with
# an error on overflow.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file build/bank/congestion.rpt

# -----------------------------------------------------------------------------
# Repair on routed estimates
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
read_mode_constraints tobago_bank $modes
report_scenes build/bank/timing_global_route_before.rpt $modes

# Sign-off checks slew on every net, also on the scan_en and test_mode trees,
# which every sign-off mode holds constant and slew repair then passes by. Their
# case analysis is lifted in func for the slew repair alone. Extraction after
# detailed routing read slews on these trees up to 27 % above the estimates,
# so slew is repaired with a margin of 30 % of the limit.
global_route -start_incremental
set_mode func
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

# With logic rebuilt on these estimates the setup repair ended worse than it
# began and was taken back whole, so setup is repaired here by sizing and
# buffering alone. The hold margin covers the few picoseconds by which flat
# timing at the top reads hold inside the bank worse than the bank alone.
repair_timing -setup -setup_margin 5 -skip_remap
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file build/bank/congestion_repair.rpt
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_scenes build/bank/timing_global_route.rpt $modes
report_cells build/bank/cells_global_route.rpt

write_db build/bank/global_route.odb
