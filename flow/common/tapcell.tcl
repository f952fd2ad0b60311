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
}
