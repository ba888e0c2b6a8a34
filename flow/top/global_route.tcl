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
set hold_repair_options {}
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
read_mode_constraints tobago_bpu $modes
report_scenes build/top/timing_global_route_before.rpt $modes

# Hold is repaired by class of path, from the slack that detailed routing
# took in run record 22. Paths inside the spine and to the banks lost at most
# 16.5 ps, so they are repaired to 20 ps. Paths from the block's inputs get
# 10 ps more, by a lower minimum input delay in this session alone, because
# flat timing counts the port delays from the mean arrival of every register,
# the banks' too, and read these paths 4 ps worse than the top alone.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 20 {*}$hold_repair_options

set data_inputs [get_ports [lsearch -all -inline -not -regexp \
  [lmap port [all_inputs] {get_full_name $port}] {^(clk|scan_clk|scan_en|test_mode)$}]]
foreach mode $modes {
  set_mode $mode
  set_input_delay -min -10 {*}$port_reference($mode) $data_inputs
}
repair_timing -hold -hold_margin 20 {*}$hold_repair_options
read_mode_constraints tobago_bpu $modes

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
