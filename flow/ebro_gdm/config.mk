# ============================================================================
# config.mk : flow settings of the top level ebro_gdm
# ============================================================================

# Design
export DESIGN_NAME     = ebro_gdm
export DESIGN_NICKNAME = ebro_gdm
export PLATFORM        = ihp-sg13g2
export PROJECT_DIR    ?= $(abspath $(DESIGN_DIR)/../..)
export FLOW_WORK      ?= $(PROJECT_DIR)/build
export COMMON_DIR      = $(PROJECT_DIR)/flow/common

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/ebro_gdm/synth/ebro_gdm.v
export SDC_FILE            ?= $(DESIGN_DIR)/flow.sdc

# Partition views: the hand-off views of the routed partition once they
# exist, else the abstract of the placed partition
PARTITION_VIEWS    = $(FLOW_WORK)/gdm_core/views
PARTITION_ABSTRACT = $(FLOW_WORK)/gdm_core/flow/results/ihp-sg13g2/gdm_core/base
PARTITION         ?= $(if $(wildcard $(PARTITION_VIEWS)/gdm_core.lef),$(PARTITION_VIEWS),$(PARTITION_ABSTRACT))
PARTITION_TYP_LIB  = $(firstword $(wildcard $(PARTITION)/gdm_core_typ.lib) $(PARTITION)/gdm_core_slow.lib)
PARTITION_GDS     ?= $(FLOW_WORK)/gdm_core/final/gdm_core.gds
export PARTITION_SLOW_LIB = $(PARTITION)/gdm_core_slow.lib

# Frame SRAM and partition views
# SRAM timing views come from the kit itself, as in the partition. At the
# slow and fast corners the flow reads a copy with the SRAM clock lead as
# an insertion delay of the clock pins, which the tree builder then keeps.
SRAM      = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIBS = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_LEAD = $(FLOW_WORK)/ebro_gdm/sram_lead
PARTITION_LEF ?= $(PARTITION)/gdm_core.lef
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef $(PARTITION_LEF)
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds $(wildcard $(PARTITION_GDS))
export ADDITIONAL_SLOW_LIBS = $(SRAM_LEAD)/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_LEAD)/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION)/gdm_core_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_TYP_LIB)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# Corners
export CORNERS = slow fast

# Floorplan: outline from the partition, tracks, routing layers
export PRE_FLOORPLAN_TCL    = $(COMMON_DIR)/floorplan.tcl
export MAKE_TRACKS          = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(COMMON_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1

# Floorplan: scan flip-flops
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl

# Macro placement, rows and grid
export MACRO_PLACEMENT_TCL = $(COMMON_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL             = $(COMMON_DIR)/pdn.tcl
export POST_PDN_TCL        = $(COMMON_DIR)/supply_taps.tcl

# Placement: chains after the first pass, then pins
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PARTITION_CHAINS              = $(PARTITION_ABSTRACT)/scan_chains.txt
export PRE_IO_PLACEMENT_TCL          = $(COMMON_DIR)/pins.tcl
export IO_PLACER_H                   = Metal3 Metal5
export IO_PLACER_V                   = Metal2 Metal4
export PLACE_DENSITY                 = 0.65
export PRE_DETAIL_PLACE_TCL          = $(DESIGN_DIR)/spread_inputs.tcl

# Placement: spare cell clusters after global placement, on a staggered
# grid whose pitch leaves every logic cell within the radius of one
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/spare_cells.tcl
export SPARE_PITCH           = 160
export SPARE_RADIUS          = 100

# Clock tree: own trunk and branches, then the trees of the top level's
# registers, balanced to the partitions before timing repair
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(DESIGN_DIR)/flow.sdc
export ROUTING_LAYERS         = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# Repair
# Once extracted, the clock at the far ends of the spine arrived about
# 0.2 ns later than on global routes, and the bin inputs there missed hold
# by 0.09 ns after a repair with 0.1 ns of margin.
export HOLD_SLACK_MARGIN = 0.2

# Routing: nets left with markers are routed again
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route_mend.tcl

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/final_ir.tcl
