# =============================================================================
# flat_timing_uncertainty.sdc
# Functional constraints with no time left for setup
# =============================================================================

source constraints/tobago_bpu_func.sdc

# A setup uncertainty of most of the period leaves every register path short
set_clock_uncertainty -setup 900 [get_clocks clk]
