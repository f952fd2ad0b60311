# ============================================================================
# gdm_core_125.toml : sign-off of the partition's 125 MHz grade
# ============================================================================
# The release 1.2 layout at clk 8.000 ns. The constraints take the period
# from CLK_PERIOD_NS in the at-speed modes, and scan shift stays at 20 MHz.
include = ["signoff/gdm_core.limits.toml", "signoff/gdm_core.common.toml"]
design  = "designs/gdm_core_125.json"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/gdm_core.sdc"]
vars = { CLK_PERIOD_NS = "8.000" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/gdm_core.sdc"]
vars = { CLK_PERIOD_NS = "8.000" }

[[mode]]
name = "scan_capture"
sdc  = ["constraints/gdm_core.sdc"]
vars = { CLK_PERIOD_NS = "8.000" }

[[mode]]
name = "mbist"
sdc  = ["constraints/gdm_core.sdc"]
vars = { CLK_PERIOD_NS = "8.000" }

# ============================================================================
# Committed views
# ============================================================================
# The grade's standalone SDC of each mode, as make views writes them
[[rebuilt]]
committed = "views/gdm_core_125.*.sdc"
built     = "build/views/gdm_core_125.*.sdc"
