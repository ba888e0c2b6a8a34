# =============================================================================
# tobago_bank_bist.sdc
# Bank partition, memory BIST mode
# 1 GHz speed grade: clk at 1,000 ps, and every port budget at the share of
# the period that the 850 MHz constraints give (specification, section 14).
# =============================================================================

set period       1000
set input_max    [expr {0.55 * $period}]
set output_max   [expr {0.60 * $period}]
set port_driver  BUFx4_ASAP7_75t_R
set port_load    5.0

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan is off while BIST runs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The sequencer owns every macro for the whole BIST run
set_case_analysis 1 [get_ports bist_active]

# The collar select is the bist_active port register, and a constant does not
# pass a flop, so its output is held as well. The flop stores the port's value
# and drives only its complement (QN).
set_case_analysis 0 [get_pins {bist_active_q*/QN}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Every port meets a port register on both sides of the boundary, so one
# budget holds for both mirrored orientations of the bank.
set lookup_inputs    [get_ports {lookup_*}]
set response_outputs [get_ports {response_*}]
set update_inputs    [get_ports {update_*}]
set credit_outputs   [get_ports {credit_*}]
set bist_inputs      [get_ports {bist_active bist_write bist_read bist_address* bist_data bist_clear}]
set bist_outputs     [get_ports {bist_fail*}]
set control_inputs   [get_ports {sync_rst_n test_mode scan_en scan_in*}]
set control_outputs  [get_ports {scan_out*}]

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup interface
set_input_delay  {*}$outside -max $input_max  $lookup_inputs
set_input_delay  {*}$outside -min 0           $lookup_inputs
set_output_delay {*}$outside -max $output_max $response_outputs
set_output_delay {*}$outside -min 0           $response_outputs

# Update interface
set_input_delay  {*}$outside -max $input_max  $update_inputs
set_input_delay  {*}$outside -min 0           $update_inputs
set_output_delay {*}$outside -max $output_max $credit_outputs
set_output_delay {*}$outside -min 0           $credit_outputs

# BIST interface
set_input_delay  {*}$outside -max $input_max  $bist_inputs
set_input_delay  {*}$outside -min 0           $bist_inputs
set_output_delay {*}$outside -max $output_max $bist_outputs
set_output_delay {*}$outside -min 0           $bist_outputs

# Reset and scan
set_input_delay  {*}$outside -max $input_max  $control_inputs
set_input_delay  {*}$outside -min 0           $control_inputs
set_output_delay {*}$outside -max $output_max $control_outputs
set_output_delay {*}$outside -min 0           $control_outputs
