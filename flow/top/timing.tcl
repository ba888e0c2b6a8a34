# =============================================================================
# timing.tcl
# Top slow-corner timing of one mode after placement
# =============================================================================
#
# MODE names the constraints: func, bist or shift.

set mode $::env(MODE)

set_thread_count 4
source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty $bank_liberty
read_db build/top/detail.odb
read_sdc constraints/tobago_bpu_${mode}.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set worst    [sta::worst_slack -max]
set negative [sta::total_negative_slack -max]
set hold     [sta::worst_slack -min]

set report [open build/top/timing_${mode}.rpt w]
puts $report [format "%-6s setup WNS %9.1f ps  TNS %11.1f ps  hold WNS %9.1f ps" \
  $mode [expr {min(0.0, $worst)}] $negative [expr {min(0.0, $hold)}]]
puts $report [format "%-6s worst setup slack %9.1f ps, worst hold slack %9.1f ps" \
  $mode $worst $hold]
close $report

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> build/top/timing_${mode}.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> build/top/timing_${mode}.rpt

# Paths into and out of the banks end and start on the banks' own timing view
set bank_inputs  [get_pins {u_bank_*/lookup_* u_bank_*/update_* u_bank_*/bist_active u_bank_*/bist_write u_bank_*/bist_read u_bank_*/bist_address* u_bank_*/bist_data u_bank_*/bist_clear}]
set bank_outputs [get_pins {u_bank_*/response_* u_bank_*/credit_* u_bank_*/bist_fail*}]
report_checks -path_delay max -to      $bank_inputs  -fields {slew cap fanout} -digits 1 >> build/top/timing_${mode}.rpt
report_checks -path_delay max -through $bank_outputs -fields {slew cap fanout} -digits 1 >> build/top/timing_${mode}.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators >> build/top/timing_${mode}.rpt
