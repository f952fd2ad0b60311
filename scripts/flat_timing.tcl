# ============================================================================
# flat_timing.tcl : both levels timed flat in one mode and corner
# ============================================================================

set check "flat timing"
source [file join [file dirname [info script]] flat_design.tcl]

set setup     [worst_slack -max]
set hold      [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
puts [format "FLAT %-13s %-5s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns  tns %10.3f ns" \
        $mode $corner $setup $setup_tns $hold $hold_tns]

foreach {side slack} [list setup $setup hold $hold] {
  if { abs($slack) > 1e6 } {
    fail "no constrained $side path"
  } elseif { $slack < 0 } {
    fail [format "%s slack %.3f ns" $side $slack]
  }
}

close $report
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -format full_clock -digits 3 >> $::env(REPORT_FILE)
report_checks -path_delay min -format full_clock -digits 3 >> $::env(REPORT_FILE)

finish "$check $mode $corner"
