# =============================================================================
# power_grid.tcl
# Static IR drop of the routed top's mesh
# =============================================================================

source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty $bank_liberty
read_db build/top/final.odb
read_spef build/top/tobago_bpu_slow.spef
read_sdc constraints/tobago_bpu_func.sdc
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Mesh resistance
# -----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------
# A bank's timing view carries no power, so each bank draws the power of its
# macros: six 256x64 macros at 4 mW and one 256x32 macro at 2 mW. The spine's
# cells take their power from the slow corner at the timer's default activity.
set bank_power 0.026
foreach bank [get_cells u_bank_*] {
  set_pdnsim_inst_power -inst [get_full_name $bank] -power $bank_power
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0

# -----------------------------------------------------------------------------
# Drop
# -----------------------------------------------------------------------------
# The block is fed over its M9 pins, as the whole top layer of the mesh. The
# worst drop of each net is taken from the voltage of every instance pin.
set report [open build/top/power_grid.rpt w]
puts $report [format "%-6s %10s %10s %10s" net "pins" "drop mV" "drop %"]
foreach {net supply} {VDD 0.63 VSS 0.0} {
  analyze_power_grid -net $net -source_type FULL -voltage_file build/top/power_grid_${net}.csv
  set file [open build/top/power_grid_${net}.csv]
  gets $file
  set worst 0.0
  set pins  0
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($voltage - $supply))}]
    incr pins
  }
  close $file
  puts $report [format "%-6s %10d %10.2f %10.2f" $net $pins [expr {1000.0 * $worst}] [expr {100.0 * $worst / 0.63}]]
}
close $report
