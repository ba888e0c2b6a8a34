# =============================================================================
# timing_route.tcl
# Routed top timing of one mode and one corner
# =============================================================================
#
# MODE names the constraints (func, bist or shift) and CORNER the libraries
# (slow or fast). Setup is judged at the slow corner and hold at the fast.

set mode   $::env(MODE)
set corner $::env(CORNER)
set scene  ${mode}_$corner
set report build/top/timing_route_${scene}.rpt

source flow/common/libraries.tcl
source flow/top/views.tcl
source flow/top/balance.tcl
set bank_view [dict get [list slow $bank_liberty fast $bank_liberty_fast] $corner]
read_liberty $bank_view
read_db build/top/final.odb

# The parasitics are read before the constraints, because the port delays
# count from the clock arrival that they give.
define_scene $scene -liberty [lmap library [get_libs *] {get_name $library}]
read_spef build/top/tobago_bpu_${corner}.spef
set ::clock_tree_built 1
read_sdc constraints/tobago_bpu_${mode}.sdc

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set file [open $report w]
puts $file [format "%-12s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
  [expr {min(0.0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] \
  [expr {min(0.0, [sta::worst_slack -min])}] [sta::total_negative_slack -min]]
puts $file [format "%-12s worst setup slack %8.1f ps, worst hold slack %8.1f ps" $scene \
  [sta::worst_slack -max] [sta::worst_slack -min]]
close $file

# -----------------------------------------------------------------------------
# Worst paths and limits
# -----------------------------------------------------------------------------
set path_delay [dict get {slow max fast min} $corner]
report_checks -path_delay $path_delay -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
if {$mode ne "shift"} {
  report_bank_balance $report $scene $bank_view
}

# -----------------------------------------------------------------------------
# Constraints for hand-off
# -----------------------------------------------------------------------------
# The constraints as read after the tree, with the port delays tied to the
# register nearest the mean clock arrival.
if {$corner eq "slow"} {
  write_sdc build/top/tobago_bpu_${mode}.sdc
}
