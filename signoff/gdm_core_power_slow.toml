# ============================================================================
# gdm_core_power_slow.toml : the partition's power at the slow corner
# ============================================================================
# Run with --only power. The workload and the layout are those of the
# configuration gdm_core.toml (at 115.2 MHz); the cells are read at 1.08 V
# and 125 C, where leakage is highest.
name    = "gdm_core-power-slow"
include = "signoff/gdm_core.toml"

[power]
corner = "slow_1p08V_125C"
