# =============================================================================
# global_route.tcl
# Top global route and repair on its estimates
# =============================================================================

source flow/top/corners.tcl
source flow/top/area.tcl
read_db build/top/clock.odb

set ::clock_tree_built 1
set modes {func bist shift}
define_mode_scenes tobago_bpu $modes
source $platform_dir/setRC.tcl

# Settings that only the router has stand in a hook of the tool layer
if {[info exists ::env(TOP_HOOK)]} {
  source $::env(TOP_HOOK)
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The top routes signals up to M7 and leaves M8 and M9 to the power mesh.
# The route stops with an error on overflow.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file build/top/congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair on routed estimates
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_scenes build/top/timing_global_route_before.rpt $modes

# Hold is repaired to 36 ps. Detailed routing takes some of the hold slack
# that the global routes foretell at the fast corner: 6 ps in release 1.1 and
# 11 ps on the narrower spine of release 1.2, on the update inputs' paths into
# their port registers at the south end (trial A of run 20: 30 ps at global
# route, 19.1 ps routed, 20.0 ps at sign-off). Timed flat with the banks the
# port delays count from an earlier mean arrival, which takes about 20 ps more
# from the input ports' hold paths (run 13: a repair to 20 ps left +0.5 ps
# flat). The default limit of 4,580 buffers stopped the repair short of its
# margin, so it is raised.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 40 -max_buffer_percent 60

# The sign-off modes hold scan_en and test_mode constant, so the repairs above
# see no slew on the scan enable tree, while the sign-off's electrical check
# times every net. The flow's constraints leave both free, so a last electrical
# repair in that mode reaches the tree, with the bank's margins for the detailed
# routes. Run 17 left an INVx1 there driving seven inverters at 401 ps.
read_sdc -mode flow constraints/tobago_bpu_flow.sdc
define_scene flow_slow -mode flow -liberty $corner_libraries(slow)
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file build/top/congestion_repair.rpt
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_scenes build/top/timing_global_route.rpt $modes
report_spine_area build/top/cells_global_route.rpt

write_db build/top/global_route.odb
