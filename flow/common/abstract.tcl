# ============================================================================
# abstract.tcl : partition LEF and timing view of one corner
# ============================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output, which hides hold misses at the top level
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Views are written in the functional mode, without port drivers. On a
# database with its clock tree the constraints follow the built tree.
set ::SIGNOFF_MODE func
if { [info exists ::env(SPEF_FILE)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SPEF_FILE)] } {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# The timing model would count the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) $::env(OUTPUT_DIR)/${design}_$::env(CORNER).lib
if { ![info exists ::env(SKIP_LEF)] } {
  # Shapes are grown until they merge, rather than every occupied layer
  # being closed over the whole block: a closed layer also covers the
  # block's own pins, and the top level's router then finds no way in.
  write_abstract_lef -bloat_factor 10 $::env(OUTPUT_DIR)/$design.lef
}
