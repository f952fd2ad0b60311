# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement location
# ============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]

# Chains of each clock domain, by scan port index
if { $::env(DESIGN_NAME) == "gdm_core" } {
  set chains_of {clk {0 1}}
} else {
  set chains_of {clk {8 9} reg_clk {10}}
}

# Synchronizer first stages, which must not end a chain
set first_stage_patterns {*sync*stage1*}

# The chains follow a serpentine over bands of this height
set band [ord::microns_to_dbu 30.0]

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
# Order and stitch
# ----------------------------------------------------------------------------

proc serpentine_key { inst } {
  lassign [$inst getLocation] x y
  set row [expr {$y / $::band}]
  if { $row % 2 } {
    set x [expr {-$x}]
  }
  return [list $row $x]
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

set ::band $band
foreach {domain indices} $chains_of {
  set flops [dict get $flops_of $domain]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list {*}[serpentine_key $inst] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  set count  [llength $indices]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  foreach index $indices {
    set chain  [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]

    # Move a synchronizer's first stage off the end of the chain
    set last [lindex $chain end]
    foreach pattern $first_stage_patterns {
      if { [string match $pattern [$last getName]] && [llength $chain] > 1 } {
        set chain [linsert [lrange $chain 0 end-1] end-1 $last]
      }
    }

    set net [port_net scan_in\[$index\]]
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
    }
    drive_port scan_out\[$index\] $net
    utl::report "Scan chain $index ($domain): [llength $chain] flip-flops"
  }
}
