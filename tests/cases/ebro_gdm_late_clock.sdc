# ============================================================================
# ebro_gdm_late_clock.sdc : top constraints with a late clk source
# ============================================================================

source constraints/ebro_gdm.sdc

# A source latency beyond the insertion limit, which every register sees
set_clock_latency -source 6.0 [get_clocks clk]
