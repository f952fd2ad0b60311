# ============================================================================
# picture_route.tcl : routed top level as a small picture
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Wires, cells and macros; the rails and the TopMetal2 straps would hide
# them
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(IMAGE_FILE)
