# ============================================================================
# gdm_core.toml : sign-off configuration of the partition
# ============================================================================
include = ["signoff/gdm_core.limits.toml", "signoff/gdm_core.common.toml"]
design  = "designs/gdm_core.json"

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

# ============================================================================
# Committed views
# ============================================================================
# The standalone SDC of each mode, as make views writes them from this layout
[[rebuilt]]
committed = "views/gdm_core.*.sdc"
built     = "build/views/gdm_core.*.sdc"
