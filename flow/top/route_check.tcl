# =============================================================================
# route_check.tcl
# Global route of the placed top as a congestion check
# =============================================================================

set_thread_count 4
source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty $bank_liberty
read_db build/top/detail.odb

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file build/top/route_congestion.rpt -allow_congestion -verbose

set report [open build/top/route_check.rpt w]
puts $report "global route of the placed top, M2 to M7"
close $report
report_wire_length -net * -global_route -summary >> build/top/route_check.rpt
