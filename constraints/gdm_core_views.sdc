# ============================================================================
# gdm_core_views.sdc : partition constraints for its timing views
# ============================================================================

# The view generator counts the clock port's driving cell into every arc,
# so the views take the partition's constraints without their drivers.
set gdm_core_views 1
source [file join [file dirname [info script]] gdm_core.sdc]
