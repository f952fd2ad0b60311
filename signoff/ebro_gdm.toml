# ============================================================================
# ebro_gdm.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/ebro_gdm.limits.toml", "signoff/ebro_gdm.common.toml"]
design  = "design.json"

# Views of the hardened partition and its sign-off run; an early run may
# point at those of the placed partition with -D core_views=FOLDER
[vars]
core_views  = "build/gdm_core/views"
core_report = "build/signoff/gdm_core/report.json"

# ============================================================================
# Decks
# ============================================================================
# The kit's extra rules run on one core and take over an hour on a die of
# this size; a release leaves them out above 10,000 cells as well. They run
# in the configuration ebro_gdm_drc.toml.
[decks]
extra_rules = false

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

# ============================================================================
# Committed views
# ============================================================================
# The standalone SDC of each mode, as make views writes them from this layout
[[rebuilt]]
committed = "views/ebro_gdm.*.sdc"
built     = "build/views/ebro_gdm.*.sdc"
