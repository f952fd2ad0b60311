# ============================================================================
# pdn.tcl : power grids of the partition and the top level
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Rails on Metal1, TopMetal1 straps that are the partition's supply pins,
# and Metal5 straps across the SRAMs' upright Metal4 supply pins
if { $::env(DESIGN_NAME) == "gdm_core" } {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.8 -pitch 50.4 -offset 10.0 \
    -spacing 22.4
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # SRAM grid
  # VDD! covers only the 38.8 um next to the pin edge, so the 20 um pitch
  # puts two VDD straps across it in either orientation.
  define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# Rails in the top level's own rows, TopMetal1 straps north-south and
# TopMetal2 straps east-west across the whole die. The 10 um TopMetal2
# straps stand 20 um apart, over the 5 um that lines wider than 5 um need
# side by side.
} else {
  source [file join [file dirname [info script]] regions.tcl]
  set block [ord::get_db_block]
  set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
  set partition_width [ord::dbu_to_microns [[[$block findInst u_core0] getMaster] getWidth]]
  set channel_x [expr {$::west_margin + $partition_width}]
  set east_x    [expr {$die_width - $::east_margin}]

  define_pdn_grid -name core -voltage_domains CORE

  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 10.0 \
    -spacing 20.0

  # TopMetal1: a VDD and a VSS strap in each margin and in the central
  # channel, each placed by its center, and the spine's straps, which the
  # partitions cut. The spine's straps start on the first partition so that
  # none lands in a margin or the channel.
  foreach {net center width} [list \
    VDD [expr {$::west_margin * 0.28}]                  10.0 \
    VSS [expr {$::west_margin * 0.72}]                  10.0 \
    VDD [expr {$channel_x + $::center_channel * 0.3}]   6.0 \
    VSS [expr {$channel_x + $::center_channel * 0.7}]   6.0 \
    VDD [expr {$east_x + $::east_margin * 0.3}]         10.0 \
    VSS [expr {$east_x + $::east_margin * 0.7}]         10.0] {
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $width -pitch 100.0 \
      -offset [format %.2f $center] -number_of_straps 1
  }
  add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 44.4 -pitch 100.8 \
    -offset [expr {$::west_margin + 7.0}] \
    -number_of_straps [expr {int(($east_x - $::west_margin - 10.0) / 100.8)}]

  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # Partitions: their TopMetal1 pins join every TopMetal2 strap above them
  define_pdn_grid -name partition -macro -voltage_domains CORE -cells gdm_core
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

  # Frame SRAMs, as in the partition
  define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells RM_IHPSG13_1P_256x64_c2_bm_bist
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}
