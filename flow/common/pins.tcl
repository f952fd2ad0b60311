# ============================================================================
# pins.tcl : pin regions by interface and edge
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]

# Port names matching any of the patterns, buses in bit order
proc ports_of { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $args {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Pins of one group spread over an edge segment, one pin every pitch
proc pin_group { edge start pitch args } {
  set names [ports_of {*}$args]
  if { [llength $names] == 0 } {
    utl::error FLW 931 "pins: no port matches $args"
  }
  set end [expr {$start + [llength $names] * $pitch}]
  set_io_pin_constraint -pin_names $names -region $edge:$start-$end
  return $end
}

# ----------------------------------------------------------------------------
# Partition: south edge, near its east end
# ----------------------------------------------------------------------------

# The south edge faces the spine and its east end the central channel, so
# the groups run westwards from the corner in the order of their distance
# to the logic in the spine. Two layers give one pin every 1.92 um.
if { $::env(DESIGN_NAME) == "gdm_core" } {
  set pitch 1.92
  set x [expr {$die_width - 10.0}]
  foreach group {
    {clk rst_n}
    {res_*}
    {cfg_*}
    {bin_*}
    {mbist_*}
    {test_mode scan_en scan_in* scan_out*}
  } {
    set count [llength [ports_of {*}$group]]
    set start [expr {$x - $count * $pitch}]
    pin_group bottom $start $pitch {*}$group
    set x [expr {$start - 2 * $pitch}]
  }

# ----------------------------------------------------------------------------
# Top level: bins west, stream east, register port and test south
# ----------------------------------------------------------------------------

# Bins enter next to the rows of their partitions, nearest the spine. The
# stream leaves at the frame SRAMs' channel, the register port at the mouth
# of the south channel, and clock and test pins sit at the SW corner.
} else {
  set pitch 1.92
  set north [[$block findInst u_core1] getBBox]
  set south [[$block findInst u_core0] getBBox]
  set spine_low  [ord::dbu_to_microns [$south yMax]]
  set spine_high [ord::dbu_to_microns [$north yMin]]

  set y $spine_high
  foreach core {1 2} {
    set y [expr {[pin_group left $y $pitch s${core}_axis_*] + 2 * $pitch}]
  }
  set y $spine_low
  foreach core {0 3} {
    set count [llength [ports_of s${core}_axis_*]]
    set y [expr {$y - $count * $pitch}]
    pin_group left $y $pitch s${core}_axis_*
    set y [expr {$y - 2 * $pitch}]
  }

  set count [llength [ports_of m_axis_*]]
  pin_group right [expr {($spine_low + $spine_high - $count * $pitch) / 2}] $pitch m_axis_*

  # The register port climbs the central channel, so its pins stand as
  # close as the pin placer takes them, one every 0.6 um, and most of
  # them face the channel's mouth
  set channel_middle [expr {[ord::dbu_to_microns [$south xMax]] + $::center_channel / 2}]
  set register_pitch 0.6
  set count [llength [ports_of reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*]]
  pin_group bottom [expr {$channel_middle - $count * $register_pitch / 2}] $register_pitch \
    reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*

  set x [pin_group bottom 2.0 $pitch clk rst_n reg_clk reg_rst_n]
  pin_group bottom $x 1.44 test_mode scan_en scan_in* scan_out* mbist_*
}
