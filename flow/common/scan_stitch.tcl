# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement location
# ============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]

# Chains of the level's own flip-flops, by clock domain and scan port
if { $::env(DESIGN_NAME) == "gdm_core" } {
  set chains_of {clk {0 1}}
} else {
  set chains_of {clk {8 9} reg_clk {10}}
}
set ::chain_limit 1300

# Synchronizer first stages, which must not end a chain: the register
# name of the synchronizer wrappers
set ::first_stage_patterns {*.stage1$*}

# The chains follow a serpentine over bands of this height
set ::band [ord::microns_to_dbu 30.0]

# ----------------------------------------------------------------------------
# Locations
# ----------------------------------------------------------------------------

# Without pins the first placement ran; with all pins placed it was skipped,
# so place the cells once here to have locations to stitch by.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------

# Follows the clock pin back through buffers, inverters and clock gates to
# the port that drives it
proc clock_port_of { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A A0} {
      if { [$inst findITerm $pin] != "NULL" } {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if { $iterm == "" } {
      return ""
    }
  }
  return ""
}

set flops_of [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $::scan_masters } {
    continue
  }
  set domain [clock_port_of [$inst findITerm CLK]]
  if { ![dict exists $chains_of $domain] } {
    utl::error FLW 951 "scan_stitch: [$inst getName] is clocked from '$domain', which has no chain"
  }
  dict lappend flops_of $domain $inst
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc serpentine { flops } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 952 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The port leaves its tie cell, if it had one, for the chain's last Q
proc drive_port { name net } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if { $old != "NULL" && $old != $net } {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if { [string match *tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
}

# A flip-flop whose reset pin is on a reset net rather than a tie cell
proc has_reset { inst } {
  set net [[$inst findITerm RESET_B] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

proc first_stage { inst } {
  foreach pattern $::first_stage_patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Chains the flip-flops from a net onwards and returns the last Q net. A
# segment that ends a chain ends on the flip-flop with a reset nearest its
# end, which is never a synchronizer's first stage. A chain that ended on a
# flip-flop without reset left its scan output unknown after reset in the
# four-state simulation of the final netlist. A segment ahead of a
# partition only keeps a first stage off its end.
proc stitch { flops net {ends_chain 1} } {
  for { set index [expr {[llength $flops] - 1}] } { $index >= 0 } { incr index -1 } {
    set inst [lindex $flops $index]
    if { ($ends_chain == 0 || [has_reset $inst]) && ![first_stage $inst] } {
      set flops [concat [lreplace $flops $index $index] [list $inst]]
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 915 "scan_stitch: no flip-flop to end a chain"
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Chains through the partitions (top level)
# ----------------------------------------------------------------------------

# Each scan input that reaches a partition's scan input takes its share of
# the top level's own clk flip-flops ahead of the partition, so that all
# chains on clk come out near the same length.
set through {}
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match BLOCK* [[[$iterm getInst] getMaster] getType]] } {
      lappend through [list [$bterm getName] $iterm]
    }
  }
}

if { [llength $through] > 0 } {
  set partition_length 0
  set chains_file [open $::env(PARTITION_CHAINS)]
  foreach line [split [read $chains_file] "\n"] {
    if { [llength $line] == 2 } {
      set partition_length [expr {max($partition_length, [lindex $line 1])}]
    }
  }
  close $chains_file

  set own [dict get $flops_of clk]
  set chain_count [expr {[llength $through] + [llength [dict get $chains_of clk]]}]
  set length [expr {int(ceil(([llength $through] * $partition_length + [llength $own]) \
                              / double($chain_count)))}]
  set share [expr {max(0, $length - $partition_length)}]

  foreach entry [lsort -dictionary -index 0 $through] {
    lassign $entry port pin
    lassign [$pin getAvgXY] found pin_x pin_y
    set keyed {}
    foreach inst $own {
      lassign [$inst getLocation] x y
      lappend keyed [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
    set nearest {}
    set rest {}
    foreach candidate [lsort -integer -index 0 $keyed] {
      if { [llength $nearest] < $share } {
        lappend nearest [lindex $candidate 1]
      } else {
        lappend rest [lindex $candidate 1]
      }
    }
    set own $rest

    set net [port_net $port]
    $pin disconnect
    if { [llength $nearest] > 0 } {
      set net [stitch [serpentine $nearest] $net 0]
    }
    $pin connect $net
    utl::report "Scan chain [string range $port 8 end-1] (clk): [llength $nearest] flip-flops\
                 and [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  dict set flops_of clk $own
}

# ----------------------------------------------------------------------------
# Chains of the level's own flip-flops
# ----------------------------------------------------------------------------

set report {}
foreach {domain indices} $chains_of {
  set ordered [serpentine [dict get $flops_of $domain]]
  set length [expr {int(ceil([llength $ordered] / double([llength $indices])))}]
  foreach index $indices {
    set chain   [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]
    drive_port scan_out\[$index\] [stitch $chain [port_net scan_in\[$index\]]]
    utl::report "Scan chain $index ($domain): [llength $chain] flip-flops"
    lappend report "$index [llength $chain]"
    if { [llength $chain] > $::chain_limit } {
      utl::warn FLW 953 "scan_stitch: chain $index holds more than $::chain_limit flip-flops"
    }
  }
}

# Chain lengths for the level above
set chains_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chains_file [join $report "\n"]
close $chains_file
