# ============================================================================
# handoff_script.sdc : partition SDC that still runs the project's script
# ============================================================================

set ::SIGNOFF_MODE func
source constraints/gdm_core.sdc
