# ============================================================================
# gdm_core_125_power_slow.toml : the partition's power at the slow corner
# ============================================================================
# Run with --only power. The workload and the layout are those of the
# configuration gdm_core_125.toml (in the 125 MHz grade); the cells are read
# at 1.08 V and 125 C, where leakage is highest.
name    = "gdm_core_125-power-slow"
include = "signoff/gdm_core_125.toml"

[power]
corner = "slow_1p08V_125C"
