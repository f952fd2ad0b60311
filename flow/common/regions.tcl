# ============================================================================
# regions.tcl : region sizes shared by the floorplan hooks
# ============================================================================

# Top level, widths west to east and heights south to north (um). The
# channel is one site short of 25 um so that the partitions stay on the
# site grid.
set ::aspect         1.6
set ::west_margin    60.0
set ::center_channel 24.96
set ::east_margin    40.32
set ::edge_margin    15.12
set ::spine_planned  320.0

# Partition
# The reference channel carries the buses of both SRAMs to its east end.
# At 60 um its rows overflowed the global route, at 100 um they do not, and
# the outline stays the same because the channel's rows count as free area.
set ::utilization    0.52
set ::allowance      1.15
set ::macro_halo     10.0
set ::ref_channel    100.0
set ::column_gap     10.0
set ::strip_min      60.0

# The outline of releases 1.0 to 2.0 (the logic at 52% utilization), held
# from release 2.1 on, whose change gates add cells and leave the outline,
# the pins and the top level's floorplan as they were.
set ::partition_outline {1391.04 733.32}

# Top level: the partitions keep the cells of the top level only off their
# edges, so that the central channel keeps rows and supply straps
set ::partition_halo 2.0

# Frame SRAMs at the east end of the spine
set ::frame_channel  60.0
