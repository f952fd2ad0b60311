# ============================================================================
# ebro_gdm_125_power_slow.toml : the top level's power at the slow corner
# ============================================================================
# Run with --only power. The workload and the layout are those of the
# configuration ebro_gdm_125.toml (in the 125 MHz grade); the cells are read
# at 1.08 V and 125 C, where leakage is highest.
# The partitions count only with what their Liberty views state here, since
# their own runs at this corner are partial ones: their power is that of the
# partition's slow-corner run, four times, and the joined supply grid reads
# its instances.
name    = "ebro_gdm_125-power-slow"
include = "signoff/ebro_gdm_125.toml"

[power]
corner = "slow_1p08V_125C"
