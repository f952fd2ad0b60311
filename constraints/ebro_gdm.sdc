# ============================================================================
# ebro_gdm.sdc : top-level constraints for every mode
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

#                            clk        reg_clk  test_mode  scan_en  mbist_mode
switch $sdc_mode {
  func         { lassign [list $at_speed  40.000   0          0        0] clk_period reg_period test_value scan_value mbist_value }
  scan_shift   { lassign [list 50.000     50.000   1          1        0] clk_period reg_period test_value scan_value mbist_value }
  scan_capture { lassign [list $at_speed  40.000   1          0        0] clk_period reg_period test_value scan_value mbist_value }
  mbist        { lassign [list $at_speed  40.000   0          0        1] clk_period reg_period test_value scan_value mbist_value }
  default      { error "ebro_gdm.sdc: unknown mode $sdc_mode" }
}

# The one chain on reg_clk
set register_chain 10

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# Setup uncertainty: 3% of the period, and never less than the 0.2604 ns of
# 115.2 MHz, which a faster speed grade keeps
set clk_setup_uncertainty [expr {0.03 * $clk_period}]
if {$clk_period < 8.680} {
  set clk_setup_uncertainty 0.2604
}
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  0.050                       [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold  0.050                       [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode controls
# ============================================================================
# test_mode is static within a mode, so it is held at the mode's value
set_case_analysis $test_value  [get_ports test_mode]
# scan_en is high only while the chains shift
set_case_analysis $scan_value  [get_ports scan_en]
# mbist_mode is held through a whole BIST run
set_case_analysis $mbist_value [get_ports mbist_mode]

# ============================================================================
# Port environment
# ============================================================================
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# ============================================================================
# clk interfaces
# ============================================================================
# Bins
set bin_inputs [get_ports {s0_axis_* s1_axis_* s2_axis_* s3_axis_*}]
set_input_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $bin_inputs
set_input_delay {*}$core_clock -min 0.000                       $bin_inputs

# Output stream
set_input_delay  {*}$core_clock -max [expr {0.40 * $clk_period}] [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0.000                       [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $stream_outputs
set_output_delay {*}$core_clock -min 0.000                       $stream_outputs

# Test and BIST controls
set test_controls [get_ports {test_mode scan_en mbist_mode}]
set_input_delay  {*}$core_clock -max [expr {0.50 * $clk_period}] $test_controls
set_input_delay  {*}$core_clock -min 0.000                       $test_controls
set bist_status [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $bist_status
set_output_delay {*}$core_clock -min 0.000                       $bist_status

# ============================================================================
# reg_clk interface
# ============================================================================
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$register_clock -max [expr {0.50 * $reg_period}] $register_inputs
set_input_delay  {*}$register_clock -min 0.000                       $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -max [expr {0.50 * $reg_period}] $register_outputs
set_output_delay {*}$register_clock -min 0.000                       $register_outputs

# ============================================================================
# Scan chains
# ============================================================================
set core_scan_in      {}
set core_scan_out     {}
for {set chain 0} {$chain < 11} {incr chain} {
  if {$chain != $register_chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set register_scan_in  [get_ports "scan_in\[$register_chain\]"]
set register_scan_out [get_ports "scan_out\[$register_chain\]"]

# The chains shift only in scan_shift. In the other modes no scan port carries
# data that is used, and the ports keep a small budget so that the long wires
# from the south edge to the far partitions are still timed.
if {$sdc_mode eq "scan_shift"} {
  set scan_share 0.40
} else {
  set scan_share 0.05
}
set_input_delay  {*}$core_clock     -max [expr {$scan_share * $clk_period}] $core_scan_in
set_input_delay  {*}$core_clock     -min 0.000                             $core_scan_in
set_output_delay {*}$core_clock     -max [expr {$scan_share * $clk_period}] $core_scan_out
set_output_delay {*}$core_clock     -min 0.000                             $core_scan_out
set_input_delay  {*}$register_clock -max [expr {$scan_share * $reg_period}] $register_scan_in
set_input_delay  {*}$register_clock -min 0.000                             $register_scan_in
set_output_delay {*}$register_clock -max [expr {$scan_share * $reg_period}] $register_scan_out
set_output_delay {*}$register_clock -min 0.000                             $register_scan_out

# ============================================================================
# Asynchronous resets
# ============================================================================
# Both resets are asserted at any time and released through a synchronizer
# in their own domain. Their spread is bounded to one clk period so that a
# reset reaches every register it clears within a core clock cycle.
set reset_inputs [get_ports {rst_n reg_rst_n}]
if {!$test_value} {
  # asynchronous resets, bounded to one clk period of spread
  set_max_delay -ignore_clock_latency $clk_period -from $reset_inputs
  # the synchronizers take the release, so the resets have no hold relation
  set_false_path -hold -from $reset_inputs
}

if {$sdc_mode eq "scan_capture"} {
  # at-speed capture runs with the resets held inactive; reset paths are
  # shifted and captured in scan_shift
  set_case_analysis 1 $reset_inputs
}

# In scan_shift the synchronizers are bypassed and the tester drives each
# reset straight to the registers, in step with the clock of its domain.
# The resets are then clocked inputs at the mean arrival, timed for setup,
# recovery, hold and removal like any other port. The partitions' models
# time rst_n by setup and hold, and without a clocked arrival the timer
# counts their rst_n pins as unconstrained.
# They take the scan ports' share of the period.
if {$sdc_mode eq "scan_shift"} {
  set_input_delay {*}$core_clock     -max [expr {$scan_share * $clk_period}] [get_ports rst_n]
  set_input_delay {*}$core_clock     -min 0.000                             [get_ports rst_n]
  set_input_delay {*}$register_clock -max [expr {$scan_share * $reg_period}] [get_ports reg_rst_n]
  set_input_delay {*}$register_clock -min 0.000                             [get_ports reg_rst_n]
}

# ============================================================================
# Crossings between clk and reg_clk
# ============================================================================
# The register port crosses by a request and acknowledge through two-flop
# synchronizers, with address, data and read data held stable while the
# handshake is open. The bound keeps the skew between held words and their
# handshake below one clk period, which the two synchronizer stages cover.
# reg_clk to clk, request and held write data
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
# clk to reg_clk, acknowledge and held read data
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
