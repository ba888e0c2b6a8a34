# =============================================================================
# tobago_bpu_shift.sdc
# Top level constraints, scan shift mode
# 1 GHz speed grade: clk at 1,000 ps, and every port budget at the share of
# the period that the 850 MHz constraints give (specification, section 14).
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set clock_period 10000

create_clock -name scan_clk -period $clock_period [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan clock selected at the clock mux for every flop and every bank.
set_case_analysis 1 [get_ports test_mode]
# clk is stopped low during shift. Holding it keeps the clock mux, which is
# built from plain gates, from passing it to the registers in timing.
set_case_analysis 0 [get_ports clk]
# Every flop takes its scan input, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4000 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0    [get_ports scan_in[*]]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0    [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
# The tester holds them during shift. They take the shift budget so that no path ends unconstrained.
set functional_inputs  [get_ports {req_valid req_addr_0[*] req_addr_1[*] upd_valid upd_data[*]}]
set functional_outputs [get_ports {req_ready pred_* upd_ready status_*}]

set_input_delay  {*}$outside -max 4000 $functional_inputs
set_input_delay  {*}$outside -min 0    $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0    $functional_outputs

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0    [get_ports rst_n]

# rst_n is asynchronous and only enters the two-stage synchronizer. Its wire is bounded to one
# period so that the synchronizer sees it within a cycle.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists for an asynchronous input into the synchronizer.
set_false_path -hold -from [get_ports rst_n]
