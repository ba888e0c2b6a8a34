# =============================================================================
# timing.tcl
# Bank slow-corner timing of one mode after placement
# =============================================================================
#
# MODE names the constraints: func, bist or shift.

set mode $::env(MODE)

source flow/common/libraries.tcl
read_db build/bank/detail.odb
read_sdc constraints/tobago_bank_${mode}.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set worst    [sta::worst_slack -max]
set negative [sta::total_negative_slack -max]
set hold     [sta::worst_slack -min]

set report [open build/bank/timing_${mode}.rpt w]
puts $report [format "%-6s setup WNS %9.1f ps  TNS %11.1f ps  hold WNS %9.1f ps" \
  $mode [expr {min(0.0, $worst)}] [expr {$negative}] [expr {min(0.0, $hold)}]]
puts $report [format "%-6s worst setup slack %9.1f ps, worst hold slack %9.1f ps" \
  $mode [expr {$worst}] [expr {$hold}]]
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> build/bank/timing_${mode}.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> build/bank/timing_${mode}.rpt
