# ============================================================================
# ebro_gdm_fmax.toml : the top level at its shortest clk period
# ============================================================================
# Run with --only slack at the period that scripts/fmax.py projects from the
# release runs (runs/fmax.rst). It is a figure for the datasheet, not a
# speed grade: the design description is the 125 MHz grade's.
name    = "ebro_gdm-fmax"
include = ["signoff/ebro_gdm.limits.toml", "signoff/ebro_gdm.common.toml"]
design  = "designs/ebro_gdm_125.json"

[vars]
core_views  = "build/gdm_core/views"
core_report = "build/signoff/gdm_core/report.json"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ebro_gdm.sdc"]
vars = { CLK_PERIOD_NS = "7.955" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ebro_gdm.sdc"]
vars = { CLK_PERIOD_NS = "7.955" }

[[mode]]
name = "scan_capture"
sdc  = ["constraints/ebro_gdm.sdc"]
vars = { CLK_PERIOD_NS = "7.955" }

[[mode]]
name = "mbist"
sdc  = ["constraints/ebro_gdm.sdc"]
vars = { CLK_PERIOD_NS = "7.955" }
