# ============================================================================
# pins.tcl : pin regions by interface and edge
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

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
}
