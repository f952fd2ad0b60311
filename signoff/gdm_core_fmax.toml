# ============================================================================
# gdm_core_fmax.toml : the partition at its shortest clk period
# ============================================================================
# Run with --only slack at the period that scripts/fmax.py projects from the
# release runs (runs/fmax.rst). It is a figure for the datasheet, not a
# speed grade: the design description is the 125 MHz grade's.
name    = "gdm_core-fmax"
include = ["signoff/gdm_core.limits.toml", "signoff/gdm_core.common.toml"]
design  = "designs/gdm_core_125.json"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/gdm_core.sdc"]
vars = { CLK_PERIOD_NS = "7.346" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/gdm_core.sdc"]
vars = { CLK_PERIOD_NS = "7.346" }

[[mode]]
name = "scan_capture"
sdc  = ["constraints/gdm_core.sdc"]
vars = { CLK_PERIOD_NS = "7.346" }

[[mode]]
name = "mbist"
sdc  = ["constraints/gdm_core.sdc"]
vars = { CLK_PERIOD_NS = "7.346" }
