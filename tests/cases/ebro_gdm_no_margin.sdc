# ============================================================================
# ebro_gdm_no_margin.sdc : top constraints that no path can meet
# ============================================================================

source constraints/ebro_gdm.sdc

# Uncertainty beyond the longest period on both sides, so that every
# register path fails setup and hold
set_clock_uncertainty -setup 60.0 [get_clocks clk]
set_clock_uncertainty -hold  60.0 [get_clocks clk]
