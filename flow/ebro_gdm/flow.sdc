# ============================================================================
# flow.sdc : top-level constraints for the layout flow
# ============================================================================

# The flow times the functional mode with scan_en left free, so that the
# shift paths between neighbouring flip-flops get their hold repair too.
# Sign-off holds scan_en by case analysis in each mode.
set ::SIGNOFF_MODE func
source $::env(PROJECT_DIR)/constraints/ebro_gdm.sdc
unset_case_analysis [get_ports scan_en]
