# ============================================================================
# clock_report.tcl : clk arrival over the registers of all levels
# ============================================================================

set check "clock tree"
source [file join [file dirname [info script]] flat_design.tcl]

# Limits at the slow corner; the port registers at every corner
set insertion_limit 5.100
set skew_limit      0.700
set port_limit      0.300
set judge_tree [expr {$corner == "slow"}]

proc arrival { pin side } {
  return [get_property $pin arrival_${side}_rise]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Registers and macros on clk
# ----------------------------------------------------------------------------

set clock [get_clocks clk]
set register_pins {}
set macro_pins {}
foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
  set inst [get_property $pin instance]
  if { [get_property $inst is_memory] || [get_property $inst is_macro] } {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
if { [llength $register_pins] == 0 } {
  fail "no register on clk"
  finish "$check $mode $corner"
}

# Port registers are measured as the port budgets count: each register at
# the midpoint of its early and late arrival under the constraints' derates,
# against the mean of that figure over the registers of both levels. The
# flow's clock report of the top level uses the same definition.
set midpoint {}
foreach pin $register_pins {
  dict set midpoint [get_full_name $pin] [expr {([arrival $pin min] + [arrival $pin max]) / 2.0}]
}
set port_mean [mean [dict values $midpoint]]

# Insertion delay and skew are nominal: the derates of the constraints
# stand for variation between paths, not for the tree's own budget.
unset_timing_derate

set late  {}
set early {}
set is_register [dict create]
foreach pin $register_pins {
  set name [get_full_name $pin]
  dict set late  $name [arrival $pin max]
  dict set early $name [arrival $pin min]
  dict set is_register [get_full_name [get_property $pin instance]] $name
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

lassign [lsort -real -stride 2 -index 1 -decreasing $late] latest_pin latest
lassign [lsort -real -stride 2 -index 1 $early] earliest_pin earliest
set insertion $latest
set skew      [expr {$latest - $earliest}]
set mean      [mean [dict values $late]]

puts [format "CLOCK %-5s registers %6d  insertion %6.3f ns  skew %6.3f ns  mean %6.3f ns" \
        $corner [llength $register_pins] $insertion $skew $mean]
puts [format "  latest   %6.3f ns at %s" $latest $latest_pin]
puts [format "  earliest %6.3f ns at %s" $earliest $earliest_pin]

# Arrivals by level, for the budget of trunk and partitions
foreach level [concat $partitions top] {
  set values {}
  dict for {name time} $late {
    set inside [string match "$level/*" $name]
    if { ($level == "top" && [lsearch -exact $partitions [lindex [split $name /] 0]] < 0) || $inside } {
      lappend values $time
    }
  }
  if { [llength $values] > 0 } {
    puts [format "  %-8s %6d registers  %6.3f to %6.3f ns" $level [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

if { $judge_tree } {
  if { $insertion > $insertion_limit } {
    fail [format "insertion delay %.3f ns over %.3f ns at %s" $insertion $insertion_limit $latest_pin]
  }
  if { $skew > $skew_limit } {
    fail [format "skew %.3f ns over %.3f ns" $skew $skew_limit]
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clocks, resets and the ports that every mode holds by case analysis are
# no port paths.
set held {clk reg_clk rst_n reg_rst_n test_mode scan_en mbist_mode}
set port_registers [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $held } {
    continue
  }
  foreach inst [get_fanout -from $port -endpoints_only -only_cells -trace_arcs enabled] {
    set inst_name [get_full_name $inst]
    if { [dict exists $is_register $inst_name] } {
      dict lappend port_registers [dict get $is_register $inst_name] $name
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach inst [get_fanin -to $port -startpoints_only -only_cells -trace_arcs enabled] {
    set inst_name [get_full_name $inst]
    if { [dict exists $is_register $inst_name] } {
      dict lappend port_registers [dict get $is_register $inst_name] $name
    }
  }
}

set worst_gap 0.0
set worst_pin ""
set port_misses 0
dict for {pin ports} $port_registers {
  set gap [expr {[dict get $midpoint $pin] - $port_mean}]
  if { abs($gap) > abs($worst_gap) } {
    set worst_gap $gap
    set worst_pin $pin
  }
  if { abs($gap) > $port_limit } {
    incr port_misses
    if { $port_misses <= 20 } {
      puts [format "  port register %s (%s) %+.3f ns from the mean" $pin [lindex $ports 0] $gap]
    }
  }
}
puts [format "PORTS %-5s registers %6d  mean %6.3f ns  farthest %+6.3f ns from the mean at %s" \
        $corner [dict size $port_registers] $port_mean $worst_gap $worst_pin]
if { [dict size $port_registers] == 0 } {
  fail "no port register found"
}
if { $port_misses > 0 } {
  fail [format "%d port registers farther than %.3f ns from the mean arrival" $port_misses $port_limit]
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The lead of each macro is the mean arrival of the registers that drive
# its inputs and take its outputs, less its own clock arrival. It is
# listed beside the skew, which covers registers only.
puts [format "LEAD  %-5s %-44s %8s %8s %9s %8s" $corner macro clock facing "arrival" lead]
foreach pin $macro_pins {
  set macro [get_full_name [get_property $pin instance]]
  set facing {}
  set inputs  [get_pins -quiet $macro/A_* -filter "direction == input"]
  set outputs [get_pins -quiet $macro/A_DOUT*]
  foreach inst [concat \
      [get_fanin -to $inputs -startpoints_only -only_cells -trace_arcs enabled] \
      [get_fanout -from $outputs -endpoints_only -only_cells -trace_arcs enabled]] {
    set inst_name [get_full_name $inst]
    if { [dict exists $is_register $inst_name] } {
      dict set facing [dict get $is_register $inst_name] [dict get $late [dict get $is_register $inst_name]]
    }
  }
  set clock_arrival [arrival $pin max]
  if { [dict size $facing] == 0 } {
    fail "no register faces $macro"
    continue
  }
  set facing_mean [mean [dict values $facing]]
  puts [format "LEAD  %-5s %-44s %8.3f %8d %9.3f %8.3f" $corner [get_full_name $pin] \
          $clock_arrival [dict size $facing] $facing_mean [expr {$facing_mean - $clock_arrival}]]
}

close $report
report_clock_properties >> $::env(REPORT_FILE)

finish "$check $mode $corner"
