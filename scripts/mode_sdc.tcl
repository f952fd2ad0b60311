# ============================================================================
# mode_sdc.tcl : one mode's constraints written as standalone SDC
# ============================================================================

# Libraries of every sign-off corner
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# Final layout and its parasitics
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}

# The mode is selected as sign-off selects it. With the tree built, every
# port budget names the register nearest the mean clock arrival at all
# three corners as its -reference_pin, so the file that is written holds
# plain constraints and no script.
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

write_sdc -no_timestamp -digits 6 $::env(SDC_FILE)
puts "mode SDC: $::env(SIGNOFF_MODE) written to $::env(SDC_FILE)"
