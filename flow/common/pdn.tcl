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
}
