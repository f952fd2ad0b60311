# ============================================================================
# clock_report.tcl : top-level insertion delay, skew and SRAM lead
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SPEF_FILE)] } {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -$::env(PARASITICS)
}

# Clock arrival of a pin, midway between early and late
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread { values } {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Clock tree latency that a Liberty file gives a clock pin of a cell
proc liberty_latency { file cell pin } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set in_cell 0
  set in_pin  0
  set in_path 0
  foreach line [split $text "\n"] {
    if { [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name] } {
      set in_cell [expr {$name eq $cell}]
    } elseif { $in_cell && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
      set in_pin [expr {$name eq $pin}]
    } elseif { $in_pin && [regexp {timing_type\s*:\s*max_clock_tree_path} $line] } {
      set in_path 1
    } elseif { $in_path && [regexp {values\s*\(\s*"([-0-9.eE]+)} $line -> value] } {
      return $value
    }
  }
  return 0.0
}

# ----------------------------------------------------------------------------
# Top-level registers of clk
# ----------------------------------------------------------------------------

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isBlock] } {
    lappend macros [$inst getName]
  }
}
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set inst [$pin instance]
  if { [get_full_name $inst] in $macros } {
    continue
  }
  dict set arrivals [get_full_name $inst] [arrival $pin]
}
set values [dict values $arrivals]
set top_mean [mean $values]
puts [format "CLOCK %-5s top registers %5d  mean %6.3f  min %6.3f  max %6.3f  skew %6.3f ns" \
        $::env(CORNER) [llength $values] $top_mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]

set earliest [lrange [lsort -real -stride 2 -index 1 $arrivals] 0 9]
foreach {name at} $earliest {
  puts [format "EARLY %-5s %6.3f %s" $::env(CORNER) $at $name]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A partition's registers arrive at its clk pin plus the latency inside,
# as its Liberty gives it; their own spread is in the partition's report.
set inside [liberty_latency $::env(PARTITION_LIB) gdm_core clk]
set all_values $values
foreach inst [get_cells -filter "ref_name == gdm_core"] {
  set at [arrival [get_pins [get_full_name $inst]/clk]]
  lappend all_values [expr {$at + $inside}]
  puts [format "CLOCK %-5s partition %-8s pin %6.3f  registers %6.3f  to top mean %+6.3f ns" \
          $::env(CORNER) [get_full_name $inst] $at [expr {$at + $inside}] \
          [expr {$at + $inside - $top_mean}]]
}
puts [format "CLOCK %-5s all levels  insertion %6.3f  skew %6.3f ns (partitions at their mean)" \
        $::env(CORNER) [tcl::mathfunc::max {*}$all_values] [spread $all_values]]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Port registers are measured against the mean of both levels, as the
# project's own clock check does: each partition counts with its register
# count at its clk pin plus the latency inside. The count comes from the
# partition's final netlist.
set handle [open $::env(PARTITION_NETLIST)]
set partition_registers [llength [regexp -all -line -inline {^\s*sg13g2_s?dfr\w*\s} [read $handle]]]
close $handle
if { $partition_registers == 0 } {
  utl::error FLW 973 "clock_report: no register in $::env(PARTITION_NETLIST)"
}
set sum [tcl::mathop::+ {*}$values]
set count [llength $values]
foreach inst [get_cells -filter "ref_name == gdm_core"] {
  set at [expr {[arrival [get_pins [get_full_name $inst]/clk]] + $inside}]
  set sum [expr {$sum + $partition_registers * $at}]
  incr count $partition_registers
}
set levels_mean [expr {$sum / $count}]

set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
  set name [get_full_name [$pin instance]]
  if { [dict exists $arrivals $name] } {
    dict set port_registers $name [dict get $arrivals $name]
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  set inst [$pin instance]
  if { $inst ne "" && [dict exists $arrivals [get_full_name $inst]] } {
    dict set port_registers [get_full_name $inst] [dict get $arrivals [get_full_name $inst]]
  }
}
set worst 0.0
set worst_name ""
dict for {name at} $port_registers {
  if { abs($at - $levels_mean) > abs($worst) } {
    set worst [expr {$at - $levels_mean}]
    set worst_name $name
  }
}
puts [format "CLOCK %-5s port registers %4d  mean of both levels %6.3f  farthest from it %+6.3f ns (%s)" \
        $::env(CORNER) [dict size $port_registers] $levels_mean $worst $worst_name]

# ----------------------------------------------------------------------------
# Frame SRAM clock lead
# ----------------------------------------------------------------------------

foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set inputs  [get_pins -of_objects $macro -filter "direction == input && !is_clock"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set facing {}
  foreach pin [concat [get_fanin -to $inputs -flat -startpoints_only] \
                      [get_fanout -from $outputs -flat -endpoints_only]] {
    set inst [$pin instance]
    if { $inst ne "" && [dict exists $arrivals [get_full_name $inst]] } {
      dict set facing [get_full_name $inst] [dict get $arrivals [get_full_name $inst]]
    }
  }
  set facing_mean [mean [dict values $facing]]
  foreach clock_name {A_CLK A_BIST_CLK} {
    set at [arrival [get_pins $name/$clock_name]]
    puts [format "LEAD  %-5s %-24s arrival %6.3f  lead to %3d facing %6.3f  to top mean %6.3f ns" \
            $::env(CORNER) $name/$clock_name $at [dict size $facing] \
            [expr {$facing_mean - $at}] [expr {$top_mean - $at}]]
  }
}
