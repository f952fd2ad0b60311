# ============================================================================
# check_sdc.tcl : standalone SDC read against a final netlist
# ============================================================================

set sdc    $::env(SDC_FILE)
set name   [file tail $sdc]
set faults {}

# Script commands
# A hand-off SDC must read without the project's files, so any line that
# runs Tcl rather than a constraint is a fault.
set script_words {source proc set if for foreach while switch lassign eval namespace package uplevel upvar}
set counts [dict create clocks 0 delays 0 cases 0 exceptions 0]
set file [open $sdc]
set number 0
while { [gets $file line] >= 0 } {
  incr number
  if { ![regexp {^\s*([A-Za-z_:]+)} $line -> word] } {
    continue
  }
  if { $word in $script_words } {
    lappend faults "line $number runs the script command '$word'"
  }
  switch -- $word {
    create_clock - create_generated_clock { dict incr counts clocks }
    set_input_delay - set_output_delay    { dict incr counts delays }
    set_case_analysis                     { dict incr counts cases }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path { dict incr counts exceptions }
  }
}
close $file

# Netlist
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
if { [catch { link_design $::env(TOP) } message] } {
  puts "SDC read $name: FAIL, $::env(TOP) not linked: $message"
  exit 1
}

# Every message of the read is a fault: an object that matches nothing is
# only a warning to the timer, and the constraint on it is lost.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if { [string trim $line] ne "" } {
    lappend faults "read: [string trim $line]"
  }
}
if { $failed } {
  lappend faults "read stopped: $message"
}

set summary [format "%d clocks, %d port delays, %d case values, %d exceptions" \
               [dict get $counts clocks] [dict get $counts delays] \
               [dict get $counts cases] [dict get $counts exceptions]]
if { [llength $faults] } {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if { [llength $faults] > 20 } {
    puts "  ... [expr {[llength $faults] - 20}] more"
  }
  puts "SDC read $name: FAIL ([llength $faults] faults) against $::env(TOP) in [file tail $::env(NETLIST_FILE)]"
  exit 1
}
puts "SDC read $name: PASS against $::env(TOP) in [file tail $::env(NETLIST_FILE)], $summary"
