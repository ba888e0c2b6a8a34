# =============================================================================
# tobago_bpu_bist.sdc
# Top level constraints, memory BIST mode
# 1 GHz speed grade: clk at 1,000 ps, and every port budget at the share of
# the period that the 850 MHz constraints give (specification, section 14).
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set clock_period 1000

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional clock selected at the clock mux and scan shift off for the whole mode.
set_case_analysis 0 [get_ports test_mode]
# scan_clk is stopped low outside shift. Holding it keeps the clock mux, which
# is built from plain gates, from passing it to the registers in timing.
set_case_analysis 0 [get_ports scan_clk]
# Flops take their functional D input, so the scan path is not timed here.
set_case_analysis 0 [get_ports scan_en]
# The BIST sequencer owns every macro for the whole run, so the collar select into each bank
# is held at 1 and only the sequencer's paths through the collars are timed.
set_case_analysis 1 [get_pins u_bank_*/bist_active]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they take 10%. Their instances
# exist only when the banks are timed flat, and a session that loads no SRAM
# view skips these lines.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# The banks' timing views are built over those SRAM models, so the bank
# views take 10% as well. When the banks are linked flat their cells keep the
# 5% above, and the SRAM lines cover the macros.
set bank_views [get_lib_cells -quiet */tobago_bank]
if {[llength $bank_views]} {
    set_timing_derate -early 0.90 -cell_delay $bank_views
    set_timing_derate -late  1.10 -cell_delay $bank_views
}

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Request interface, north edge
# -----------------------------------------------------------------------------
set request_inputs     [get_ports {req_valid req_addr_0[*] req_addr_1[*]}]
set prediction_outputs [get_ports {pred_* req_ready}]

set_input_delay  {*}$outside -max 451 $request_inputs
set_input_delay  {*}$outside -min 0   $request_inputs
set_output_delay {*}$outside -max 502 $prediction_outputs
set_output_delay {*}$outside -min 0   $prediction_outputs

# -----------------------------------------------------------------------------
# Update and status interface, south edge
# -----------------------------------------------------------------------------
set update_inputs  [get_ports {upd_valid upd_data[*]}]
set status_outputs [get_ports {status_* upd_ready}]

set_input_delay  {*}$outside -max 549 $update_inputs
set_input_delay  {*}$outside -min 0   $update_inputs
set_output_delay {*}$outside -max 400 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 451 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0   [get_ports scan_in[*]]
set_output_delay {*}$outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
set_input_delay {*}$outside -max 451 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# rst_n is asynchronous and only enters the two-stage synchronizer. Its wire is bounded to one
# period so that the synchronizer sees it within a cycle, and no hold relation exists.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists for an asynchronous input into the synchronizer.
set_false_path -hold -from [get_ports rst_n]
