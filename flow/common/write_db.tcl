# ============================================================================
# write_db.tcl : DEF read into a database
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_db $::env(ODB_FILE)
