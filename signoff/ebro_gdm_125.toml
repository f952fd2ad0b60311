# ============================================================================
# ebro_gdm_125.toml : sign-off of the top level's 125 MHz grade
# ============================================================================
# The release 1.2 layout at clk 8.000 ns, with the partition's own run of
# the grade. The constraints take the period from CLK_PERIOD_NS in the
# at-speed modes; the register clock and scan shift keep their periods.
include = ["signoff/ebro_gdm.limits.toml", "signoff/ebro_gdm.common.toml"]
design  = "designs/ebro_gdm_125.json"

[vars]
core_views  = "build/gdm_core/views"
core_report = "build/signoff/gdm_core_125/report.json"

# ============================================================================
# Decks
# ============================================================================
# As in the release's configuration, the extra rules run in ebro_gdm_drc.toml
[decks]
extra_rules = false

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ebro_gdm.sdc"]
vars = { CLK_PERIOD_NS = "8.000" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ebro_gdm.sdc"]
vars = { CLK_PERIOD_NS = "8.000" }

[[mode]]
name = "scan_capture"
sdc  = ["constraints/ebro_gdm.sdc"]
vars = { CLK_PERIOD_NS = "8.000" }

[[mode]]
name = "mbist"
sdc  = ["constraints/ebro_gdm.sdc"]
vars = { CLK_PERIOD_NS = "8.000" }

# ============================================================================
# Committed views
# ============================================================================
# The grade's standalone SDC of each mode, as make views writes them
[[rebuilt]]
committed = "views/ebro_gdm_125.*.sdc"
built     = "build/views/ebro_gdm_125.*.sdc"
