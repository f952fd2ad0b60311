# ============================================================================
# eco_paths.tcl : worst slack through the nets of a change
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# The tree is built, so the SDC counts port delays from the registers' mean
# clock arrival, not from the ideal edge. It measures that arrival on the
# parasitics read ahead of it, which are read again for its port loads.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Worst slack of the paths through a net, or through a pin
proc worst { objects delay } {
  set paths [find_timing_paths -through $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Worst slack of the paths that end at a pin
proc worst_to { pin delay } {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(REPORT_FILE) w]
set input [open $::env(NETS_FILE)]
set missing 0
foreach line [split [string trim [read $input]] "\n"] {
  lassign $line kind name
  if { $kind eq "net" } {
    set objects [get_nets -quiet $name]
    if { [llength $objects] == 0 } {
      puts "FAIL no net $name"
      incr missing
      continue
    }
    set setup [worst $objects max]
    set hold [worst $objects min]
  } else {
    set objects [get_pins -quiet $name]
    if { [llength $objects] == 0 } {
      puts "FAIL no pin $name"
      incr missing
      continue
    }
    set setup [worst_to $objects max]
    set hold [worst_to $objects min]
  }
  puts $report [format "%-13s %-5s %-4s %-60s setup %8s  hold %8s" \
    $::env(SIGNOFF_MODE) $::env(CORNER) $kind $name $setup $hold]
}
close $input
close $report

if { $missing > 0 } {
  exit 1
}
