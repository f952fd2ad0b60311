# ============================================================================
# global_route.tcl : top-level steps ahead of global routing
# ============================================================================

source [file join $::env(COMMON_DIR) fastroute.tcl]
source [file join $::env(DESIGN_DIR) partition_diodes.tcl]
