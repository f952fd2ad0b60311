# ============================================================================
# macro_place.tcl : SRAM column and partition array placement
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]

proc find_macro { master_pattern name_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]] &&
         [string match $name_pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "macro_place: $name_pattern of $master_pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Fixed placement with a halo on every side, which the rows and the checks
# read back from the database
proc place_at { inst x y orientation halo } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set halo [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

proc height_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc width_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# ----------------------------------------------------------------------------
# Partition: SRAM column in the outer corner
# ----------------------------------------------------------------------------

# The reference SRAMs face each other across their channel, ref0 on top,
# and the history SRAM sits below with its pins towards the logic strip.
if { $::env(DESIGN_NAME) == "gdm_core" } {
  set ref0 [find_macro RM_IHPSG13_1P_512x64* *ref0*]
  set ref1 [find_macro RM_IHPSG13_1P_512x64* *ref1*]
  set hist [find_macro RM_IHPSG13_1P_256x64* *hist*]

  set ref0_y [expr {$die_height - [height_of $ref0]}]
  set ref1_y [expr {$ref0_y - $::ref_channel - [height_of $ref1]}]
  set hist_y [expr {$ref1_y - $::column_gap - [height_of $hist]}]

  place_at $ref0 0.0 $ref0_y R0 $::macro_halo
  place_at $ref1 0.0 $ref1_y MX $::macro_halo
  place_at $hist 0.0 $hist_y R0 $::macro_halo

# ----------------------------------------------------------------------------
# Top level: partitions in a 2x2 array around the spine
# ----------------------------------------------------------------------------

} else {
  set core0 [find_macro gdm_core *core0*]
  set core1 [find_macro gdm_core *core1*]
  set core2 [find_macro gdm_core *core2*]
  set core3 [find_macro gdm_core *core3*]
  set width  [width_of $core0]
  set height [height_of $core0]

  set west_x  $::west_margin
  set east_x  [expr {$::west_margin + $width + $::center_channel}]
  set south_y $::edge_margin
  set north_y [expr {$die_height - $::edge_margin - $height}]

  place_at $core1 $west_x $north_y R0 $::partition_halo
  place_at $core2 $east_x $north_y MY $::partition_halo
  place_at $core0 $west_x $south_y MX $::partition_halo
  place_at $core3 $east_x $south_y R180 $::partition_halo

  # Frame SRAMs face each other at the east end of the spine
  set frame0 [find_macro RM_IHPSG13_1P_256x64* *frame0*]
  set frame1 [find_macro RM_IHPSG13_1P_256x64* *frame1*]
  set frame_x [expr {$east_x + $width - [width_of $frame0]}]
  set frame0_y [expr {$south_y + $height + $::macro_halo}]
  set frame1_y [expr {$north_y - $::macro_halo - [height_of $frame1]}]

  place_at $frame0 $frame_x $frame0_y MX $::macro_halo
  place_at $frame1 $frame_x $frame1_y R0 $::macro_halo
}
