# ============================================================================
# ebro_gdm_drc.toml : the top level's DRC with the kit's extra rules
# ============================================================================
name    = "ebro_gdm-drc"
include = ["signoff/ebro_gdm.limits.toml", "signoff/ebro_gdm.common.toml"]
design  = "design.json"

[vars]
core_views  = "build/gdm_core/views"
core_report = "build/signoff/gdm_core/report.json"

# Run with --only drc. The whole sign-off and the release leave the extra
# rules out at the top level, since they take over an hour on one core.
[decks]
extra_rules = true

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ebro_gdm.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ebro_gdm.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/ebro_gdm.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ebro_gdm.sdc"]
