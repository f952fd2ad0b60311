# ============================================================================
# flow.sdc : top-level constraints for the layout flow
# ============================================================================

# The flow times the functional mode with scan_en left free, so that the
# shift paths between neighbouring flip-flops get their hold repair too.
# Sign-off holds scan_en by case analysis in each mode.
set ::SIGNOFF_MODE func
source $::env(PROJECT_DIR)/constraints/ebro_gdm.sdc
unset_case_analysis [get_ports scan_en]

# The paths of scan_en itself are never timed at sign-off, where every mode
# holds it. Left free here, its input delay on clk also reaches the reg_clk
# flip-flops through the crossing bound, and the repair would spend itself
# on those paths.
set_false_path -from [get_ports scan_en]
