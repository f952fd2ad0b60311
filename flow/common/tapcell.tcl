# ============================================================================
# tapcell.tcl : rows cut around macros and their halos
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

# The kit needs no well taps; only the rows under macros and halos go
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
