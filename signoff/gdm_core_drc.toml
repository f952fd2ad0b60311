# ============================================================================
# gdm_core_drc.toml : the partition's DRC with the kit's extra rules
# ============================================================================
name    = "gdm_core-drc"
include = ["signoff/gdm_core.limits.toml", "signoff/gdm_core.common.toml"]
design  = "designs/gdm_core.json"

# Run with --only drc. The whole sign-off and the release leave the extra
# rules out for a block of over 10,000 cells.
[decks]
extra_rules = true

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/gdm_core.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/gdm_core.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/gdm_core.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/gdm_core.sdc"]
