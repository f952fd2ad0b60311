# ============================================================================
# picture.tcl : layout picture from a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and the TopMetal1 straps; rails, wires and the TopMetal2
# straps of the top level would hide them
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(IMAGE_FILE)
