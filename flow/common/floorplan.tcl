# ============================================================================
# floorplan.tcl : die outline derived from cell area and regions
# ============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set site  [[$db findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up { value step } {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_um2 { master } {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Partition width as a line in its height, W = aspect * H + offset, for a
# die of exactly 1.6:1 around a spine of the planned height
set width_offset [expr {($::aspect * (2 * $::edge_margin + $::spine_planned) \
                         - ($::west_margin + $::center_channel + $::east_margin)) / 2}]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

if { $::env(DESIGN_NAME) == "gdm_core" } {

  # Standard-cell area, each flip-flop counted as its scan twin
  set cell_area  0.0
  set flop_count 0
  set ref_master  ""
  set hist_master ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if { [string match BLOCK* [$master getType]] } {
      if { [string match *512x64* $name] } { set ref_master $master }
      if { [string match *256x64* $name] } { set hist_master $master }
      continue
    }
    if { [dict exists $::scan_twin $name] } {
      set master [$db findMaster [dict get $::scan_twin $name]]
      incr flop_count
    }
    set cell_area [expr {$cell_area + [master_um2 $master]}]
  }
  if { $ref_master == "" || $hist_master == "" } {
    utl::error FLW 901 "floorplan: reference or history SRAM not found in the netlist"
  }

  # SRAM column with its halos, less the rows left in the reference channel
  set macro_width  [ord::dbu_to_microns [$ref_master getWidth]]
  set ref_height   [ord::dbu_to_microns [$ref_master getHeight]]
  set hist_height  [ord::dbu_to_microns [$hist_master getHeight]]
  set column_height [expr {2 * $ref_height + $::ref_channel + $::column_gap + $hist_height}]
  set keepout [expr {($macro_width + $::macro_halo) * ($column_height + $::macro_halo) \
                     - ($macro_width + $::macro_halo) * ($::ref_channel - 2 * $::macro_halo)}]

  # Core area and outline
  set placed_area [expr {$cell_area * $::allowance}]
  set core_area   [expr {$placed_area / $::utilization + $keepout}]
  set height [expr {(-$width_offset + sqrt($width_offset ** 2 + 4 * $::aspect * $core_area)) \
                    / (2 * $::aspect)}]
  set height_min [expr {$column_height + $::macro_halo + $::strip_min}]
  if { $height < $height_min } {
    utl::warn FLW 902 "floorplan: the SRAM column sets the height, utilization falls below target"
    set height $height_min
  }
  set height [snap_up $height $row_height]
  set width  [snap_up [expr {$::aspect * $height + $width_offset}] $site_width]

  # A release that keeps the outline of an earlier one gives it here, and
  # utilization rises with the cells that it adds.
  if { [info exists ::partition_outline] } {
    lassign $::partition_outline width height
  }

  utl::report "Partition outline"
  utl::report [format "  flip-flops (as scan)      %10d"        $flop_count]
  utl::report [format "  cell area                 %10.0f um2"  $cell_area]
  utl::report [format "  with %2.0f%% allowance       %10.0f um2" [expr {($::allowance - 1) * 100}] $placed_area]
  utl::report [format "  SRAM column and halos     %10.0f um2"  $keepout]
  utl::report [format "  core area at %2.0f%%         %10.0f um2" [expr {$::utilization * 100}] $core_area]
  utl::report [format "  outline                   %10.2f x %.2f um" $width $height]
  utl::report [format "  utilization at outline    %10.1f %%" \
                 [expr {100 * $placed_area / ($width * $height - $keepout)}]]

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

} else {

  # Partition and frame SRAM sizes from their masters
  set partition [$db findMaster gdm_core]
  set frame     [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
  set width  [ord::dbu_to_microns [$partition getWidth]]
  set height [ord::dbu_to_microns [$partition getHeight]]
  set frame_height [ord::dbu_to_microns [$frame getHeight]]

  # Spine from the 1.6:1 outline, at least as high as the facing frame SRAMs
  # and their halos need
  set die_width  [expr {$::west_margin + 2 * $width + $::center_channel + $::east_margin}]
  set spine [expr {$die_width / $::aspect - 2 * $height - 2 * $::edge_margin}]
  set spine [snap_up $spine $row_height]
  set spine_min [expr {2 * $frame_height + $::frame_channel + 2 * $::macro_halo}]
  if { $spine < $spine_min } {
    utl::warn FLW 903 "floorplan: the frame SRAMs set the spine, the outline is taller than 1.6:1"
    set spine [snap_up $spine_min $row_height]
  }
  set die_height [expr {2 * $::edge_margin + 2 * $height + $spine}]

  utl::report "Top outline"
  utl::report [format "  partition                 %10.2f x %.2f um" $width $height]
  utl::report [format "  spine (frame SRAMs %.2f)  %10.2f um" $spine_min $spine]
  utl::report [format "  outline                   %10.2f x %.2f um, %.4f:1" \
                 $die_width $die_height [expr {$die_width / $die_height}]]
  set width  $die_width
  set height $die_height
}

# Die and core coincide, because the margins are regions of the floorplan
# and hold no ring
set outline [list 0 0 [format %.3f $width] [format %.3f $height]]
set ::env(DIE_AREA)  $outline
set ::env(CORE_AREA) $outline
