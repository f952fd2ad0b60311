# ============================================================================
# ebro_gdm_125_power_slow.toml : the top level's power at the slow corner
# ============================================================================
# Run with --only power. The workload and the layout are those of the
# configuration ebro_gdm_125.toml (in the 125 MHz grade); the cells are read
# at 1.08 V and 125 C, where leakage is highest.
# Give the partition's slow-corner run with -D core_report=FILE. Being a
# partial run, it does not count as the block's own, so the partitions add
# only what their Liberty views state (nothing) and this run gives the top
# level's own cells and SRAMs. The partitions' power is the partition's run,
# four times, and the joined supply grid reads its instances.
name    = "ebro_gdm_125-power-slow"
include = "signoff/ebro_gdm_125.toml"

[power]
corner = "slow_1p08V_125C"
