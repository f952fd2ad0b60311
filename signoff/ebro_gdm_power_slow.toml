# ============================================================================
# ebro_gdm_power_slow.toml : the top level's power at the slow corner
# ============================================================================
# Run with --only power. The workload and the layout are those of the
# configuration ebro_gdm.toml (at 115.2 MHz); the cells are read at 1.08 V
# and 125 C, where leakage is highest.
# Give the partition's slow-corner run with -D core_report=FILE, since a
# hardened block counts with its own run's power.
name    = "ebro_gdm-power-slow"
include = "signoff/ebro_gdm.toml"

[power]
corner = "slow_1p08V_125C"
