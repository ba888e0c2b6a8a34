# =============================================================================
# tobago_bank_shift.sdc
# Bank partition, scan shift mode
# 1 GHz speed grade: clk at 1,000 ps, and every port budget at the share of
# the period that the 850 MHz constraints give (specification, section 14).
# =============================================================================

set period       10000
set input_max    4000
set output_max   4000
set port_driver  BUFx4_ASAP7_75t_R
set port_load    5.0

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# The top's clock mux puts the scan clock on the bank's clk port
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Every flop shifts from its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Every port gets the scan ports' budget of the shift period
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
set outside [at_mean_arrival scan_clk]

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
