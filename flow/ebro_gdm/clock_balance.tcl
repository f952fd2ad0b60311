# ============================================================================
# clock_balance.tcl : top-level tree balanced to the partitions' registers
# ============================================================================

set block [ord::get_db_block]

# Port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# The tree builder reached the far west end of the spine through ten
# sg13g2_buf_1 stages, whose delay grew by 0.55 ns from the global routes
# to sign-off's maximum RC, so that leaf lay 0.49 ns after the mean of both
# levels and 5.24 ns after the clock port (run route-ebro_gdm-14). Its
# buffers of drive 1 and 2 become drive 4. A buffer list for the tree
# builder made the whole tree deeper instead (6.1 ns of insertion).
set resized 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] &&
       [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2} } {
    replace_cell [$inst getName] sg13g2_buf_4
    incr resized
  }
}
utl::report "Clock balance: $resized tree buffers of drive 1 and 2 resized to drive 4"

# Drive-16 cells of the clk tree drew the worst rail current density of
# release 2.0 at the spine's west end; they become drive 8, and the steps
# below balance the tree again. The reg_clk tree keeps what the tree
# builder made.
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match clkbuf_* [$inst getName]] && ![string match *reg_clk* [$inst getName]]
       && [regexp {^sg13g2_(buf|inv)_16$} $master -> kind] } {
    replace_cell [$inst getName] sg13g2_${kind}_8
    incr resized
  }
}
utl::report "Clock balance: $resized clk tree cells of drive 16 resized to drive 8"

# The tree is balanced on global routes, because the estimate from the
# placement left the far ends of the spine about 0.4 ns later once routed
lassign $::env(ROUTING_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source [file join $::env(COMMON_DIR) fastroute.tcl]
proc update_parasitics {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
update_parasitics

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

# Clock arrival at a pin at the slow corner, midway between its early and
# late values as sign-off counts it
proc pin_arrival { pin {clock clk} } {
  with_output_to_variable text {report_arrival -scene slow -digits 6 [get_pins $pin]}
  if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [expr {($early + $late) / 2}]
  }
  utl::error FLW 972 "clock_balance: no $clock arrival at [get_full_name $pin]"
}

# Database pin of a timing pin
proc db_iterm { pin } {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc db_inst { inst } {
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The partitions' registers arrive at their clk pin plus the latency
# inside the partition, which their Liberty gives
set ::inside [liberty_latency $::env(PARTITION_SLOW_LIB) gdm_core clk]

# Once extracted, the top level's long tree arrived about 0.19 ns later
# than on global routes, against 0.02 ns on the short branches and the
# frame SRAMs, so the SRAM lead aims that much behind the top level's mean
set ::top_shift 0.15

# The leaves at the far ends of the spine cannot come earlier, and with
# sign-off's parasitics they arrived 0.30 ns later than on global routes.
# The bin input registers of u_core1 then lay 0.35 ns after the mean of
# both levels (run signoff-ebro_gdm-3). The partitions, which hold four
# fifths of the registers, therefore aim 0.40 ns behind the top level's
# mean, which draws the mean of both levels towards those leaves.
set ::partition_shift 0.40

proc report_balance {} {
  set sum 0.0
  foreach core {u_core0 u_core1 u_core2 u_core3} {
    set sum [expr {$sum + [pin_arrival $core/clk] + $::inside}]
  }
  set partitions [expr {$sum / 4}]
  set top [mean_clock_arrival clk slow]
  utl::report [format "Clock balance: partitions %.3f ns (%.3f inside), top registers %.3f ns" \
                 $partitions $::inside $top]
  return [expr {$partitions - $top - $::partition_shift}]
}

# Delay cell for a gap (ns): the largest whose delay at the slow corner
# fits into the gap, or a buffer where half of one fits
proc delay_cell { gap } {
  foreach {cell delay} {sg13g2_dlygate4sd3_1 0.80  sg13g2_dlygate4sd2_1 0.45
                        sg13g2_dlygate4sd1_1 0.32  sg13g2_buf_2         0.18} {
    if { $gap >= $delay } {
      return $cell
    }
  }
  if { $gap > 0.09 } {
    return sg13g2_buf_2
  }
  return ""
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------

# Delay cells in front of a group of clock pins, one a round, until the
# group is within half a buffer of its aim. A delay cell never drives the
# pins itself: a buffer follows it, because a dlygate4sd1_1 that drove six
# registers gave them 262 ps of clock slew at the typical corner, against
# sign-off's 150 ps (run route-ebro_gdm-10).
proc delay_pins { groups aims {clock clk} } {
  for { set round 0 } { $round < 8 } { incr round } {
    set added 0
    foreach {name pins} $groups {
      set gap [expr {[dict get $aims $name] - [pin_arrival [lindex $pins 0] $clock]}]
      set cell [delay_cell [expr {$gap - 0.18}]]
      if { ![string match sg13g2_dlygate* $cell] } {
        set cell [delay_cell $gap]
      }
      if { $cell == "" } {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [[db_iterm $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] \
                         [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                    -buffer_name clock_leaf_delay -net_name clk_leaf_delay]
      set_dont_touch $buffer
      if { [string match sg13g2_dlygate* $cell] } {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
                      -buffer_name clock_leaf_delay -net_name clk_leaf_delay]
        set_dont_touch $buffer
      }
      incr added
    }
    if { $added == 0 } {
      break
    }
    update_parasitics
    utl::report "Clock balance: round $round, $added groups delayed"
  }
}

# The tree builder balances the branches behind clock gates only coarsely
# against the registers that hang on the tree directly, and the leaves at
# the ends of the spine come out late. Every leaf net more than 0.15 ns
# ahead of the latest gets delay cells in front of its registers, or more
# than 0.1 ns ahead of the mean where the spread is smaller.
set groups {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set db_pin [db_iterm $pin]
  if { [[$db_pin getInst] isBlock] } {
    continue
  }
  dict lappend groups [[$db_pin getNet] getName] $pin
}
set latest 0.0
foreach {net pins} $groups {
  set latest [expr {max($latest, [pin_arrival [lindex $pins 0]])}]
}
set register_aim [expr {max([mean_clock_arrival clk slow] - 0.1, $latest - 0.15)}]
set aims {}
foreach net [dict keys $groups] {
  dict set aims $net $register_aim
}
utl::report [format "Clock balance: latest leaf %.3f ns, leaves aim at %.3f ns" $latest $register_aim]
delay_pins $groups $aims

# ----------------------------------------------------------------------------
# Delay line at the root
# ----------------------------------------------------------------------------

# Delay cells are added at the root until the two levels are within half
# a buffer: behind the top level's tree root when the partitions'
# registers come later, else in front of the four branch buffers, which
# keeps the branches equal. Cells on the branches get the trunk's rule,
# and stand in a column from 12 um north of the root, 10 um apart, because
# the wide nets of the rule crowded the tracks at the root itself. With
# five cells at one spot, a jog of one of their nets came 0.38 um from a
# supply strap, under the rule's 0.42 um.
set root [$block findInst clock_tree_root]
lassign [$root getLocation] root_x root_y
set location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
set tree_net [[$root findITerm X] getNet]
set branch_pins  {}
set branch_cells {}
foreach inst [$block getInsts] {
  if { [string match clock_branch_u_* [$inst getName]] } {
    lappend branch_pins  [get_pins [$inst getName]/A]
    lappend branch_cells [get_cells [$inst getName]]
  }
}

set gap [report_balance]
set on_branches [expr {$gap < 0.0}]
set inserted 0
while { $inserted < 10 && ($gap < 0.0) == $on_branches } {
  set cell [delay_cell [expr {abs($gap)}]]
  if { $cell == "" } {
    break
  }
  if { $on_branches } {
    unset_dont_touch $branch_cells
    [[db_iterm [lindex $branch_pins 0]] getNet] setDoNotTouch 0
    set branch_location [list [ord::dbu_to_microns $root_x] \
                           [expr {[ord::dbu_to_microns $root_y] + 12.0 + 10.0 * $inserted}]]
    set delay [insert_buffer -buffer_cell $cell -load_pins $branch_pins -location $branch_location \
                 -buffer_name clock_branch_delay -net_name clk_branch_delay]
    set_dont_touch $branch_cells
    foreach pin {A X} {
      assign_ndr -ndr clock_double -net [[[[db_inst $delay] findITerm $pin] getNet] getName]
    }
  } else {
    set delay [insert_buffer -buffer_cell $cell -net [$tree_net getName] -location $location \
                 -buffer_name clock_delay -net_name clk_delay]
  }
  set_dont_touch $delay
  update_parasitics
  set gap [report_balance]
  incr inserted
}
utl::report [format "Clock balance: %d delay cells on the %s, %.3f ns left" $inserted \
               [expr {$on_branches ? "branches" : "tree root"}] $gap]

# ----------------------------------------------------------------------------
# Frame SRAM clock lead
# ----------------------------------------------------------------------------

# The tree builder keeps the lead that the flow's SRAM views give, but
# against the registers on the tree directly. Buffers in front of each
# clock pin bring it to the lead ahead of the final mean.
set lead 1.1
set top_mean [mean_clock_arrival clk slow]
set groups {}
set aims {}
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin_name {A_CLK A_BIST_CLK} {
    set name [$inst getName]/$pin_name
    dict set groups $name [list [get_pins $name]]
    dict set aims $name [expr {$top_mean + $::top_shift - $lead}]
  }
}
delay_pins $groups $aims

# ----------------------------------------------------------------------------
# Register clock leaves
# ----------------------------------------------------------------------------

# The reg_clk tree clocks the registers behind the host gate and those on
# the tree directly about 1.5 ns before those behind the capture gate.
# The port budgets count from the mean arrival, so the early read data
# registers missed output hold at sign-off. Their leaves get delay cells
# as those of clk do.
set groups {}
foreach pin [all_registers -clock reg_clk -clock_pins -edge_triggered] {
  set db_pin [db_iterm $pin]
  if { [[$db_pin getInst] isBlock] } {
    continue
  }
  dict lappend groups [[$db_pin getNet] getName] $pin
}
set latest 0.0
foreach {net pins} $groups {
  set latest [expr {max($latest, [pin_arrival [lindex $pins 0] reg_clk])}]
}
set register_aim [expr {max([mean_clock_arrival reg_clk slow] - 0.1, $latest - 0.2)}]
set aims {}
foreach net [dict keys $groups] {
  dict set aims $net $register_aim
}
utl::report [format "Clock balance: latest reg_clk leaf %.3f ns, leaves aim at %.3f ns" \
               $latest $register_aim]
delay_pins $groups $aims reg_clk

# ----------------------------------------------------------------------------
# Timing repair on the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the new mean arrival
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_balance
repair_timing_helper

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# After the repair m_axis_tready reached logic without a buffer, and the
# port buffering of placement skips the inputs under case analysis. Each
# input that reaches more than buffers gets one next to its pin, kept from
# later repair.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name input_port -net_name input_port]
  set_dont_touch $buffer
  utl::report "Input buffer: [$bterm getName]"
}
detailed_placement
check_placement -verbose
