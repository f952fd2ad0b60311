# ============================================================================
# ebro_gdm.common.toml : top-level settings shared by its configurations
# ============================================================================
# the merged die is large: every tool gets twice its time-out
patience = 2

[files]
synth = "build/ebro_gdm/synth/ebro_gdm.v"
def   = "build/ebro_gdm/final/ebro_gdm.def"
gds   = "build/ebro_gdm/final/ebro_gdm.gds"

# ============================================================================
# Test port budgets
# ============================================================================
# Scan chains while they shift: 40% outside
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Scan chains in the at-speed modes, where they carry nothing that is used: 5%
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "scan_capture", "mbist"]
input_pct  = [0, 5]
output_pct = [0, 5]

# Resets while the chains shift: driven by the tester in step with their
# clocks, with the scan ports' share of the period. Capture holds them.
[[timing.port]]
name      = ["rst_n", "reg_rst_n"]
modes     = ["scan_shift"]
input_pct = [0, 40]

# Test and BIST controls and BIST status: 50% outside
[[timing.port]]
name       = ["test_mode", "scan_en", "mbist_*"]
modes      = ["func", "scan_shift", "scan_capture", "mbist"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ============================================================================
# Macros
# ============================================================================
# The partition's views and its own sign-off run come from the variables
# core_views and core_report of each configuration
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name   = "gdm_core"
lef    = "$core_views/gdm_core.lef"
gds    = "$core_views/gdm_core.gds"
lib    = { slow = "$core_views/gdm_core_slow.lib", typical = "$core_views/gdm_core_typ.lib", fast = "$core_views/gdm_core_fast.lib" }
report = "$core_report"

# ============================================================================
# Simulation
# ============================================================================
# The testbench's SRAM model stands in for the kit's in every simulation. It
# behaves as the kit's model and takes the faults of the BIST fault run.
[sim]
models = ["tb/gdm_sram_model.sv", "tb/gdm_sram_512x64_model.sv", "tb/gdm_sram_256x64_model.sv"]

# ============================================================================
# Crossings
# ============================================================================
# Resets, released through the synchronizers in their own domain
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset pins, released through gdm_reset_sync"

# In test mode the synchronizers are bypassed and the tester drives both resets
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["scan_shift", "scan_capture"]
reason = "test mode bypasses the reset synchronizers; the tester changes the resets only between patterns"

# Register port handshake, one level each way
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.reply"]
reason = "request and reply levels of the four-phase handshake between reg_clk and clk"

# Request words, loaded with the request and held until its reply is seen
[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_we", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "held from the request until the reply has been seen on reg_clk; read on clk only after the synchronized request"

# Read data, loaded before the reply rises and held until the request falls
[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_rdata"]
reason = "held while the reply is high; taken on reg_clk only after the synchronized reply"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_core*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement, through the partitions, whose scan inputs are read only while scan_en is high; the RTL ties scan_out low"

# ============================================================================
# Power
# ============================================================================
[power]
# references loaded at the register clock that sign-off times, 40 ns
workload = "test=workload +bulk_period_ns=40"
# the sustained part of the run, all four cores at full bin rate
from_ns  = "sustained_from_ns"
to_ns    = "sustained_to_ns"

# The ten supply taps on TopMetal2: VDD three on the north edge and two on
# the south edge, VSS the other way round, at the centers of their straps
sources.VDD = [["TopMetal2",  484.7, 1780.0], ["TopMetal2", 1453.7, 1780.0], ["TopMetal2", 2422.7, 1780.0],
               ["TopMetal2",  969.0,   40.0], ["TopMetal2", 1938.3,   40.0]]
sources.VSS = [["TopMetal2",  969.0, 1810.0], ["TopMetal2", 1938.3, 1810.0],
               ["TopMetal2",  484.7,   10.0], ["TopMetal2", 1453.7,   10.0], ["TopMetal2", 2422.7,   10.0]]

