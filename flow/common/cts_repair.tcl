# ============================================================================
# cts_repair.tcl : timing repair on the built clock tree
# ============================================================================

# Port budgets
# The constraints are read again with the tree built, so that every port
# delay counts from the mean register arrival, as in sign-off.
set ::clock_tree_built 1
source $::env(TIMING_SDC)

# Repair
estimate_parasitics -placement
repair_timing_helper

# Antenna diodes at the partition's inputs
if { $::env(DESIGN_NAME) == "gdm_core" } {
  source [file join [file dirname [info script]] port_diodes.tcl]
}

detailed_placement
check_placement -verbose
