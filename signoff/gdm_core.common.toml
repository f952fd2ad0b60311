# ============================================================================
# gdm_core.common.toml : partition settings shared by its configurations
# ============================================================================
[files]
synth = "build/gdm_core/synth/gdm_core.v"
def   = "build/gdm_core/final/gdm_core.def"
gds   = "build/gdm_core/final/gdm_core.gds"

# ============================================================================
# Port budgets
# ============================================================================
# Environment of every port, as at the top
[[timing.port]]
name    = "*"
modes   = ["func", "scan_shift", "scan_capture", "mbist"]
driver  = "sg13g2_buf_2"
load_ff = 20

# Links to and from the top's registers through the channel: 60% outside
[[timing.port]]
name       = ["bin_*", "cfg_*", "res_*", "mbist_*"]
modes      = ["func", "scan_shift", "scan_capture", "mbist"]
input_pct  = [0, 60]
output_pct = [0, 60]

# Scan chains: 60% outside, as the links
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "scan_shift", "scan_capture", "mbist"]
input_pct  = [0, 60]
output_pct = [0, 60]

# Reset from the top's synchronizer, and the test controls: 50% outside
[[timing.port]]
name      = ["rst_n", "test_mode", "scan_en"]
modes     = ["func", "scan_shift", "scan_capture", "mbist"]
input_pct = [0, 50]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ============================================================================
# Simulation
# ============================================================================
# The testbench's SRAM model stands in for the kit's in every simulation. It
# behaves as the kit's model and takes the faults of the BIST fault run.
[sim]
models = ["tb/gdm_sram_model.sv", "tb/gdm_sram_512x64_model.sv", "tb/gdm_sram_256x64_model.sv"]

# The engine's busy and done at the partition's own ports, which the
# top-level testbench sees only through the top level's sequencer. The
# sign-off counts this bench for coverage and mutants, except at a release.
[[extra_bench]]
top       = "gdm_partition_bist_tb"
files     = ["tb/gdm_partition_bist_check.sv", "tb/gdm_partition_bist_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=partition_bist"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

# ============================================================================
# Structure
# ============================================================================
# The partition has no test logic of its own, since its reset comes released
# from the top and its clock gates take scan_en
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "kept for the partition's port list and pin plan; no logic of the partition depends on test mode"

# ============================================================================
# Committed views
# ============================================================================
# The abstract that the top is routed with, as make views writes it from
# this layout
[[rebuilt]]
committed = "views/gdm_core.lef"
built     = "build/views/gdm_core.lef"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"
# the sustained part of the run, all four cores at full bin rate
from_ns  = "sustained_from_ns"
to_ns    = "sustained_to_ns"
