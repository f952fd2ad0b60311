# ============================================================================
# tapcell.tcl : rows cut around macros and their halos
# ============================================================================

# The kit needs no well taps; only the rows under each macro and its own
# halo go
cut_rows

# The central channels and the east margin beside the partitions carry
# wires and supply straps only. Without rows there the straps need no via
# stacks down to Metal1, which would take a quarter of a channel's vertical
# tracks, and the output logic stays in the spine next to its pins.
if { $::env(DESIGN_NAME) == "ebro_gdm" } {
  source [file join [file dirname [info script]] regions.tcl]
  set block [ord::get_db_block]
  set width [[[ord::get_db] findMaster gdm_core] getWidth]
  set channel_x0 [expr {[ord::microns_to_dbu $::west_margin] + $width}]
  set channel_x1 [expr {$channel_x0 + [ord::microns_to_dbu $::center_channel]}]
  set east_x     [expr {$channel_x1 + $width}]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { ([$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1) || [$box xMin] >= $east_x } {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::report "Channels and east margin: $removed rows removed"

  # The spine's TopMetal1 straps stop short of the partitions, so the outer
  # rail of the spine's first and last row got no via (PDN-0110) and fed
  # its cells along Metal1 from the west margin. That gave the top level's
  # worst VSS drop (run signoff-ebro_gdm-3). Both rows go.
  set height   [[[ord::get_db] findMaster gdm_core] getHeight]
  set bottom_y [expr {[ord::microns_to_dbu $::edge_margin] + $height}]
  set top_y    [expr {[[$block getDieArea] yMax] - [ord::microns_to_dbu $::edge_margin] - $height}]
  set reach    [ord::microns_to_dbu [expr {$::partition_halo + 3.78}]]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { ([$box yMin] >= $bottom_y && [$box yMin] < $bottom_y + $reach) ||
         ([$box yMax] <= $top_y && [$box yMax] > $top_y - $reach) } {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::report "Spine: $removed rows next to the partitions removed"

  # The register port climbs the south channel from the south margin into
  # the spine. The rows at both of its ends are cut where they cross the
  # channel, so that the channel's supply straps take no via stacks down to
  # them there, which would close the vertical tracks that the port needs:
  # in the spine's first 20 um, and in the south margin for 200 um on
  # either side, which also keeps the port's buffers out of the margin,
  # where their wires crowded the channel's mouth.
  set height     [[[ord::get_db] findMaster gdm_core] getHeight]
  set mouth_y    [ord::microns_to_dbu $::edge_margin]
  set spine_y    [expr {$mouth_y + $height}]
  set spine_band [ord::microns_to_dbu 20.0]
  set reach      [ord::microns_to_dbu 200.0]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $mouth_y } {
      set gap_x0 [expr {$channel_x0 - $reach}]
      set gap_x1 [expr {$channel_x1 + $reach}]
    } elseif { [$box yMin] >= $spine_y && [$box yMin] < $spine_y + $spine_band } {
      set gap_x0 $channel_x0
      set gap_x1 $channel_x1
    } else {
      continue
    }
    if { [$box xMin] >= $gap_x0 || [$box xMax] <= $gap_x1 } {
      continue
    }
    set site    [$row getSite]
    set step    [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set start   [$box xMin]
    set stop    [$box xMax]
    set y       [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($gap_x0 - $start) / $step}]
    set east_start [expr {$start + int(ceil(double($gap_x1 - $start) / $step)) * $step}]
    set east_sites [expr {($stop - $east_start) / $step}]
    odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    incr cut
  }
  utl::report "South channel: $cut rows cut at its ends"
}
