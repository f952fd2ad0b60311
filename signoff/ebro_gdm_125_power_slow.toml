# ============================================================================
# ebro_gdm_125_power_slow.toml : the top level's power at the slow corner
# ============================================================================
# Run with --only power. The workload and the layout are those of the
# configuration ebro_gdm_125.toml (in the 125 MHz grade); the cells are read
# at 1.08 V and 125 C, where leakage is highest.
# Give the partition's slow-corner run with -D core_report=FILE, since a
# hardened block counts with its own run's power.
name    = "ebro_gdm_125-power-slow"
include = "signoff/ebro_gdm_125.toml"

[power]
corner = "slow_1p08V_125C"
