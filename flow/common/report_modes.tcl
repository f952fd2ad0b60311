# ============================================================================
# report_modes.tcl : slack of one mode at the slow corner
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set period [get_property [get_clocks clk] period]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set whs [sta::worst_slack -min]
puts [format "MODE %-13s period %7.3f  setup %7.3f  tns %9.3f  hold %7.3f  slack/period %6.1f %%" \
        $::env(SIGNOFF_MODE) $period $wns $tns $whs [expr {100.0 * $wns / $period}]]
report_checks -path_delay max -format end -group_path_count 5
