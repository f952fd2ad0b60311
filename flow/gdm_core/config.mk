# ============================================================================
# config.mk : flow settings of the partition gdm_core
# ============================================================================

# Design
export DESIGN_NAME     = gdm_core
export DESIGN_NICKNAME = gdm_core
export PLATFORM        = ihp-sg13g2
export PROJECT_DIR    ?= $(abspath $(DESIGN_DIR)/../..)
export COMMON_DIR      = $(PROJECT_DIR)/flow/common

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/gdm_core/synth/gdm_core.v
export SDC_FILE            ?= $(DESIGN_DIR)/flow.sdc

# SRAM views
# Timing views come from the kit itself, as in synthesis. The flow
# platform's copies limit A_DOUT to 6.4e-14 pF, a unit slip for the kit's
# 0.064 pF, so the repairs would buffer every read data pin.
SRAMS     = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIBS = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_LEAD_LIBS)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_LEAD_LIBS)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_LIBS)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# The slow and fast views are run-time copies of the kit's with a clock
# insertion delay on A_CLK and A_BIST_CLK, made by flow.mk, so that the
# tree builder clocks each SRAM ahead of its registers. Sign-off and the
# partition's views read the kit's files.
FLOW_WORK      ?= $(PROJECT_DIR)/build
SRAM_LEAD_LIBS  = $(FLOW_WORK)/gdm_core/sram_lead

# Corners
export CORNERS = slow fast

# Floorplan: outline from cell area, tracks, routing layers
export PRE_FLOORPLAN_TCL    = $(COMMON_DIR)/floorplan.tcl
export MAKE_TRACKS          = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(COMMON_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# Floorplan: scan flip-flops
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl

# Macro placement, rows and grid
export MACRO_PLACEMENT_TCL = $(COMMON_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL             = $(COMMON_DIR)/pdn.tcl

# Placement: chains after the first pass, then pins
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(COMMON_DIR)/pins.tcl
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2 Metal4
export PLACE_PINS_ARGS               = -exclude left:* -exclude right:* -exclude top:*
export PLACE_DENSITY                 = 0.65

# Placement: spare cell clusters after global placement, on a staggered
# grid whose pitch leaves every logic cell within the radius of one
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/spare_cells.tcl
export SPARE_PITCH           = 160
export SPARE_RADIUS          = 100

# Clock tree
# The port delays follow the mean register arrival once the tree stands,
# so repair waits for the hook, which reads the constraints again. Leaves
# of up to 12 registers, a slew aim of 0.20 ns (under 0.15 ns at the
# typical corner) and cells of drive 2 and 4 took the tree from 2.66 to
# about 1.9 mW; leaves of 8 at the library's 84 ps made 25 levels with
# drive-8 and drive-16 cells (*Ebro-GDM power of release 2.0*, P2).
export CTS_ARGS = -distance_between_buffers 100 -sink_clustering_size 12 -max_slew 0.20 \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_2 sg13g2_inv_4}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/cts_repair.tcl
export TIMING_SDC             = $(DESIGN_DIR)/flow.sdc

# Repair
# The SRAMs' read data pins allow 64 fF, and the extracted load came out
# up to 8% over the repair's estimate, so repair keeps a fifth in hand.
export CAP_MARGIN        = 20
export HOLD_SLACK_MARGIN = 0.1

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/final_ir.tcl
