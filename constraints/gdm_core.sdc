# ============================================================================
# gdm_core.sdc : partition constraints for every mode
# ============================================================================

# Mode
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}

# Core clock at speed: 115.2 MHz, or the period of a speed grade, which its
# sign-off configuration sets in CLK_PERIOD_NS
set at_speed 8.680
if {[info exists ::env(CLK_PERIOD_NS)]} {
  set at_speed $::env(CLK_PERIOD_NS)
}
if {[info exists ::CLK_PERIOD_NS]} {
  set at_speed $::CLK_PERIOD_NS
}

#                            clk        test_mode  scan_en
switch $sdc_mode {
  func         { lassign [list $at_speed  0        0] clk_period test_value scan_value }
  scan_shift   { lassign [list 50.000     1        1] clk_period test_value scan_value }
  scan_capture { lassign [list $at_speed  1        0] clk_period test_value scan_value }
  mbist        { lassign [list $at_speed  0        0] clk_period test_value scan_value }
  default      { error "gdm_core.sdc: unknown mode $sdc_mode" }
}

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period $clk_period [get_ports clk]
# Setup uncertainty: 3% of the period, and never less than the 0.2604 ns of
# 115.2 MHz, which a faster speed grade keeps
set clk_setup_uncertainty [expr {0.03 * $clk_period}]
if {$clk_period < 8.680} {
  set clk_setup_uncertainty 0.2604
}
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  0.050                       [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode controls
# ============================================================================
# test_mode is static within a mode, so it is held at the mode's value
set_case_analysis $test_value [get_ports test_mode]
# scan_en is high only while the chains shift
set_case_analysis $scan_value [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================
set_load 0.020 [all_outputs]

# Timing views are written without drivers, because the view generator adds
# the clock port's driving cell to every arc.
if {![info exists gdm_core_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Bins, configuration and BIST requests from the top's registers
set link_inputs [get_ports -filter "direction == input" {bin_* cfg_* mbist_*}]
set_input_delay {*}$core_clock -max [expr {0.60 * $clk_period}] $link_inputs
set_input_delay {*}$core_clock -min 0.000                       $link_inputs

# Results, replies and BIST status to the top's registers
set link_outputs [get_ports -filter "direction == output" {res_* cfg_* mbist_*}]
set_output_delay {*}$core_clock -max [expr {0.60 * $clk_period}] $link_outputs
set_output_delay {*}$core_clock -min 0.000                       $link_outputs

# Reset from the top's synchronizer
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.000                       [get_ports rst_n]

# Test controls
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $test_controls
set_input_delay {*}$core_clock -min 0.000                       $test_controls

# ============================================================================
# Scan chains
# ============================================================================
set_input_delay  {*}$core_clock -max [expr {0.60 * $clk_period}] [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0.000                       [get_ports scan_in*]
set_output_delay {*}$core_clock -max [expr {0.60 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.000                       [get_ports scan_out*]
