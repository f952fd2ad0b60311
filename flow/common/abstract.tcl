# ============================================================================
# abstract.tcl : partition LEF and timing view of one corner
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Views are written in the functional mode, without port drivers
set ::SIGNOFF_MODE func
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The timing model would count the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model $::env(OUTPUT_DIR)/${design}_$::env(CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/$design.lef
