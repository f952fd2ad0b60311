# ============================================================================
# flow.mk : layout flow targets through placement
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
FLOW_CORES  := 8
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT   := $(abspath $(FLOW_DIR)/..)
FLOW_WORK   ?= $(FLOW_ROOT)/build
FLOW_VIEWER ?= openroad
SHELL       := /bin/bash
FLOW_MODES  := func scan_shift scan_capture mbist

# Router executable
-include $(FLOW_ROOT)/tools/layout.mk

# Inputs from synthesis, by level
GDM_CORE_NETLIST ?= $(FLOW_ROOT)/build/gdm_core/synth/gdm_core.v
GDM_CORE_SDC     ?= $(FLOW_DIR)/gdm_core/flow.sdc
EBRO_GDM_SDC     ?= $(FLOW_DIR)/ebro_gdm/flow.sdc

# The top level is placed and routed from its RTL (TOP_LAYOUT = full).
# TOP_LAYOUT = metal builds the base layers from the design description
# TOP_BASE_DESIGN and makes the metal-only change TOP_ECO_CHANGE on them, as
# for a release that redoes the metal masks alone.
TOP_LAYOUT ?= full
ifeq ($(TOP_LAYOUT),full)
EBRO_GDM_NETLIST ?= $(FLOW_ROOT)/build/ebro_gdm/synth/ebro_gdm.v
else ifeq ($(TOP_LAYOUT),metal)
EBRO_GDM_NETLIST ?= $(FLOW_ROOT)/build/ebro_gdm/synth-base/ebro_gdm.v
else
$(error TOP_LAYOUT=$(TOP_LAYOUT) is neither full nor metal)
endif

# ----------------------------------------------------------------------------
# Flow call and files of one level
# ----------------------------------------------------------------------------

# The netlist and SDC are copied in by the rules below, which also clear the
# later stages when the netlist's content changed, so the flow is told they
# are up to date (-o) and never runs its own synthesis.
flow_work    = $(FLOW_WORK)/$(1)/flow
flow_results = $(call flow_work,$(1))/results/ihp-sg13g2/$(1)/base

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
         WORK_HOME=$(call flow_work,$(1)) \
         PROJECT_DIR=$(FLOW_ROOT) \
         FLOW_WORK=$(FLOW_WORK) \
         NUM_CORES=$(FLOW_CORES) \
         $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) \
         $(call flow_stage_old,$(1)) \
         -o $(call flow_results,$(1))/1_2_yosys.v \
         -o $(call flow_results,$(1))/1_2_yosys.sdc

# Views of a level as shell variables, for the checks and pictures
flow_views = $(call flow_work,$(1))/views.sh
define flow_views_rule
$(call flow_views,$(1)): $(FLOW_DIR)/$(1)/config.mk
	mkdir -p $$(dir $$@)
	$$(call flow_orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR \
	  print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
	  | sed -n 's/^\([A-Z_]*\): *\(.*\)$$$$/export \1="\2"/p' > $$@
endef

# Router database as DEF, which every tool reads
flow_write_def = ODB_FILE=$(call flow_results,$(1))/$(2).odb \
            DEF_FILE=$(call flow_results,$(1))/$(2).def \
            $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -exit $(FLOW_DIR)/common/write_def.tcl

# Slack of every mode at the slow corner
define flow_report_modes
. $(call flow_views,$(1)) && for mode in $(FLOW_MODES); do \
  SIGNOFF_MODE=$$mode ODB_FILE=$(call flow_results,$(1))/$(2).odb \
  MODE_SDC=$(FLOW_ROOT)/constraints/$(1).sdc \
  $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -exit $(FLOW_DIR)/common/report_modes.tcl; \
done > $(call flow_work,$(1))/$(2).modes.rpt 2>&1
grep '^MODE' $(call flow_work,$(1))/$(2).modes.rpt
endef

# Global routing overflow of a placed level, as an estimate
define flow_route_estimate
. $(call flow_views,$(1)) && ODB_FILE=$(call flow_results,$(1))/$(2).odb \
  REPORT_FILE=$(call flow_work,$(1))/$(2).congestion.rpt \
  FASTROUTE_TCL=$(FLOW_DIR)/common/fastroute.tcl \
  MIN_ROUTING_LAYER=$$MIN_ROUTING_LAYER MAX_ROUTING_LAYER=$$MAX_ROUTING_LAYER DESIGN_NAME=$(1) \
  $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -threads $(FLOW_CORES) -exit \
  $(FLOW_DIR)/common/route_estimate.tcl > $(call flow_work,$(1))/$(2).route.log 2>&1
grep -A9 'Final congestion report' $(call flow_work,$(1))/$(2).route.log
endef

# Constraints, macros and supplies in every mode, then the floorplan targets
define flow_check_level
. $(call flow_views,$(1)) && for mode in $(FLOW_MODES); do \
  SIGNOFF_MODE=$$mode DEF_FILE=$(call flow_results,$(1))/$(2).def \
  LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" LIB_FILES="$$SLOW_LIB_FILES" \
  MODE_SDC=$(FLOW_ROOT)/constraints/$(1).sdc \
  $(FLOW_VIEWER) -no_init -exit $(FLOW_DIR)/common/ci_checks.tcl || exit 1; \
done > $(call flow_work,$(1))/$(2).ci.log 2>&1 \
  || { grep 'FAIL' $(call flow_work,$(1))/$(2).ci.log; exit 1; }
grep -h 'PASS\|FAIL' $(call flow_work,$(1))/$(2).ci.log | sort | uniq -c
! grep -E 'STA-[0-9]+\].* not found' $(call flow_work,$(1))/$(2).ci.log
. $(call flow_views,$(1)) && LEVEL=$(1) STAGE=place \
  DEF_FILE=$(call flow_results,$(1))/$(2).def \
  LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
  CONFIG_FILE=$(FLOW_DIR)/$(1)/config.mk \
  $(FLOW_VIEWER) -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl \
  | grep -v 'INFO ODB\|^OpenROAD\|^Features\|^This program\|^Components'; \
  exit $${PIPESTATUS[0]}
endef

# Picture of a placed level
define flow_picture
. $(call flow_views,$(1)) && DEF_FILE=$(call flow_results,$(1))/$(2).def \
  IMAGE_FILE=$(FLOW_ROOT)/doc/img/$(1)_$(3).png IMAGE_WIDTH=$(4) \
  QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -no_init -exit $(FLOW_DIR)/common/picture.tcl
endef


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

GDM_CORE_RESULTS := $(call flow_results,gdm_core)

$(GDM_CORE_RESULTS)/1_2_yosys.v: $(GDM_CORE_NETLIST)
	mkdir -p $(dir $@)
	cmp -s $< $@ || { rm -f $(GDM_CORE_RESULTS)/[1-6]_*; cp $< $@; }

$(GDM_CORE_RESULTS)/1_2_yosys.sdc: $(GDM_CORE_SDC) $(GDM_CORE_RESULTS)/1_2_yosys.v
	cp $< $@

$(eval $(call flow_views_rule,gdm_core))

# SRAM views with the clock lead, for the flow only
SRAM_KIT_LIBS   := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_LEAD_LIBS  := $(FLOW_WORK)/gdm_core/sram_lead
SRAM_LEAD_SLOW  := 1.15
SRAM_LEAD_FAST  := 0.48
GDM_CORE_SRAMS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEAD_FILES := $(foreach m,$(GDM_CORE_SRAMS),$(SRAM_LEAD_LIBS)/$(m)_slow_1p08V_125C.lib \
                     $(SRAM_LEAD_LIBS)/$(m)_fast_1p32V_m55C.lib)

# A view is replaced only when its content changes, since the flow dates
# its stages against it and a new date alone would place and route the
# partition and the top level again
$(SRAM_LEAD_LIBS)/%_slow_1p08V_125C.lib: $(SRAM_KIT_LIBS)/%_slow_1p08V_125C.lib $(FLOW_DIR)/common/sram_lead.tcl $(FLOW_DIR)/flow.mk
	tclsh $(FLOW_DIR)/common/sram_lead.tcl $< $@.new $(SRAM_LEAD_SLOW)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SRAM_LEAD_LIBS)/%_fast_1p32V_m55C.lib: $(SRAM_KIT_LIBS)/%_fast_1p32V_m55C.lib $(FLOW_DIR)/common/sram_lead.tcl $(FLOW_DIR)/flow.mk
	tclsh $(FLOW_DIR)/common/sram_lead.tcl $< $@.new $(SRAM_LEAD_FAST)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

GDM_CORE_INPUTS := $(GDM_CORE_RESULTS)/1_2_yosys.v $(GDM_CORE_RESULTS)/1_2_yosys.sdc \
                   $(call flow_views,gdm_core) $(SRAM_LEAD_FILES)

$(GDM_CORE_RESULTS)/3_place.odb: $(GDM_CORE_INPUTS)
	$(call flow_orfs,gdm_core) place

.PHONY: floorplan-gdm_core place-gdm_core ci-gdm_core picture-gdm_core abstract-gdm_core

floorplan-gdm_core: $(GDM_CORE_INPUTS)
	$(call flow_orfs,gdm_core) floorplan
	$(call flow_write_def,gdm_core,2_floorplan)

$(GDM_CORE_RESULTS)/3_place.def: $(GDM_CORE_RESULTS)/3_place.odb
	$(call flow_write_def,gdm_core,3_place)

# placed netlist, for the equivalence check in CI
$(GDM_CORE_RESULTS)/3_place.v: $(GDM_CORE_RESULTS)/3_place.odb
	ODB_FILE=$< NETLIST_FILE=$@ \
	  $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -exit $(FLOW_DIR)/common/write_netlist.tcl

# The early sign-off reads the placed partition
EARLY_gdm_core := $(GDM_CORE_RESULTS)/3_place.def

place-gdm_core: $(GDM_CORE_INPUTS)
	$(call flow_orfs,gdm_core) place
	$(call flow_write_def,gdm_core,3_place)
	$(call flow_report_modes,gdm_core,3_place)
	$(call flow_route_estimate,gdm_core,3_place)

# Through global placement and its legalization, then the checks, which
# need cells on rows to judge keep-outs and supply connections
ci-gdm_core: $(GDM_CORE_INPUTS)
	@date +%s > $(call flow_work,gdm_core)/ci.start
	$(call flow_orfs,gdm_core) place
	$(call flow_write_def,gdm_core,3_place)
	$(call flow_check_level,gdm_core,3_place)
	@echo "ci-gdm_core: $$(( $$(date +%s) - $$(cat $(call flow_work,gdm_core)/ci.start) )) s"

picture-gdm_core: $(call flow_views,gdm_core)
	$(call flow_picture,gdm_core,3_place,place,640)

# Kit views of one corner: standard cells and SRAMs
corner_suffix_slow := slow_1p08V_125C
corner_suffix_typ  := typ_1p20V_25C
corner_suffix_fast := fast_1p32V_m55C
corner_libs = $$PLATFORM_DIR/lib/sg13g2_stdcell_$(subst m55C,m40C,$(corner_suffix_$(1))).lib \
              $(foreach m,$(GDM_CORE_SRAMS),$(SRAM_KIT_LIBS)/$(m)_$(corner_suffix_$(1)).lib)

# Register skew and SRAM clock lead of a stage at the slow and fast corner
define flow_clock_report
. $(call flow_views,gdm_core) && for corner in slow fast; do \
  case $$corner in slow) libs="$(call corner_libs,slow)";; fast) libs="$(call corner_libs,fast)";; esac; \
  CORNER=$$corner LIB_FILES="$$libs" ODB_FILE=$(GDM_CORE_RESULTS)/$(1).odb \
  MODE_SDC=$(FLOW_ROOT)/constraints/gdm_core.sdc PARASITICS=$(2) $(3) \
  $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -exit $(FLOW_DIR)/common/clock_report.tcl || exit 1; \
done > $(call flow_work,gdm_core)/$(1).clock.rpt 2>&1
grep '^CLOCK\|^LEAD' $(call flow_work,gdm_core)/$(1).clock.rpt
endef

.PHONY: cts-gdm_core grt-gdm_core route-gdm_core final-gdm_core views-gdm_core

# Clock tree, then repair in the hook on the tree's port budgets
cts-gdm_core: $(GDM_CORE_INPUTS)
	$(call flow_orfs,gdm_core) cts
	$(call flow_clock_report,4_cts,placement)

# Global route with its repairs; detailed routing starts only from here
grt-gdm_core: $(GDM_CORE_INPUTS)
	$(call flow_orfs,gdm_core) grt
	grep -A9 'Final congestion report' $(call flow_work,gdm_core)/logs/ihp-sg13g2/gdm_core/base/5_1_grt.log | tail -10
	$(call flow_clock_report,5_1_grt,global_routing)

route-gdm_core: $(GDM_CORE_INPUTS)
	$(call flow_orfs,gdm_core) route

# Fill, extraction and the final report, the GDS, then the files that
# sign-off reads
GDM_CORE_FINAL := $(FLOW_WORK)/gdm_core/final

$(GDM_CORE_FINAL)/gdm_core.gds: $(GDM_CORE_INPUTS)
	$(call flow_orfs,gdm_core) finish
	mkdir -p $(GDM_CORE_FINAL)
	cp $(GDM_CORE_RESULTS)/6_final.def  $(GDM_CORE_FINAL)/gdm_core.def
	cp $(GDM_CORE_RESULTS)/6_final.v    $(GDM_CORE_FINAL)/gdm_core.v
	cp $(GDM_CORE_RESULTS)/6_final.spef $(GDM_CORE_FINAL)/gdm_core.spef
	cp $(GDM_CORE_RESULTS)/6_final.gds  $@
	$(call flow_clock_report,6_final,placement,SPEF_FILE=$(GDM_CORE_RESULTS)/6_final.spef)

final-gdm_core: $(GDM_CORE_FINAL)/gdm_core.gds

# Hand-off views of the routed partition: the abstract, one timing view per
# corner, each written in a session of its own, and the GDS
GDM_CORE_VIEWS := $(FLOW_WORK)/gdm_core/views

$(GDM_CORE_VIEWS)/gdm_core.lef: $(GDM_CORE_FINAL)/gdm_core.gds $(FLOW_DIR)/common/abstract.tcl \
    $(FLOW_ROOT)/constraints/gdm_core_views.sdc $(FLOW_ROOT)/constraints/gdm_core.sdc
	mkdir -p $(GDM_CORE_VIEWS)
	. $(call flow_views,gdm_core) && for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(call corner_libs,slow)";; typ) libs="$(call corner_libs,typ)";; \
	    fast) libs="$(call corner_libs,fast)";; esac; \
	  CORNER=$$corner LIB_FILES="$$libs" ODB_FILE=$(GDM_CORE_RESULTS)/6_final.odb \
	  SPEF_FILE=$(GDM_CORE_FINAL)/gdm_core.spef OUTPUT_DIR=$(GDM_CORE_VIEWS) \
	  VIEWS_SDC=$(FLOW_ROOT)/constraints/gdm_core_views.sdc \
	  $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -exit $(FLOW_DIR)/common/abstract.tcl \
	  > $(GDM_CORE_VIEWS)/abstract_$$corner.log 2>&1 || { tail -20 $(GDM_CORE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	cp $(GDM_CORE_FINAL)/gdm_core.gds $(GDM_CORE_VIEWS)/gdm_core.gds

views-gdm_core: $(GDM_CORE_VIEWS)/gdm_core.lef

SIGNOFF_BUILD += $(GDM_CORE_FINAL)/gdm_core.gds $(GDM_CORE_VIEWS)/gdm_core.lef

# Abstract of the placed partition for the top level: LEF and one timing
# view per corner, each written in a session of its own
abstract-gdm_core: $(GDM_CORE_RESULTS)/gdm_core.lef

$(GDM_CORE_RESULTS)/gdm_core.lef: $(GDM_CORE_RESULTS)/3_place.odb
	. $(call flow_views,gdm_core) && for corner in slow fast; do \
	  libs=$${corner^^}_LIB_FILES; \
	  CORNER=$$corner LIB_FILES="$${!libs}" ODB_FILE=$(GDM_CORE_RESULTS)/3_place.odb \
	  OUTPUT_DIR=$(GDM_CORE_RESULTS) VIEWS_SDC=$(FLOW_ROOT)/constraints/gdm_core_views.sdc \
	  $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -exit $(FLOW_DIR)/common/abstract.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

EBRO_GDM_RESULTS := $(call flow_results,ebro_gdm)

$(EBRO_GDM_RESULTS)/1_2_yosys.v: $(EBRO_GDM_NETLIST)
	mkdir -p $(dir $@)
	cmp -s $< $@ || { rm -f $(EBRO_GDM_RESULTS)/[1-6]_*; cp $< $@; }

$(EBRO_GDM_RESULTS)/1_2_yosys.sdc: $(EBRO_GDM_SDC) $(EBRO_GDM_RESULTS)/1_2_yosys.v
	cp $< $@

$(eval $(call flow_views_rule,ebro_gdm))

EBRO_GDM_INPUTS := $(EBRO_GDM_RESULTS)/1_2_yosys.v $(EBRO_GDM_RESULTS)/1_2_yosys.sdc \
                   $(call flow_views,ebro_gdm) $(GDM_CORE_RESULTS)/gdm_core.lef

.PHONY: floorplan-ebro_gdm place-ebro_gdm picture-ebro_gdm

floorplan-ebro_gdm: $(EBRO_GDM_INPUTS)
	$(call flow_orfs,ebro_gdm) floorplan
	$(call flow_write_def,ebro_gdm,2_floorplan)

$(EBRO_GDM_RESULTS)/3_place.odb: $(EBRO_GDM_INPUTS)
	$(call flow_orfs,ebro_gdm) place

$(EBRO_GDM_RESULTS)/3_place.def: $(EBRO_GDM_RESULTS)/3_place.odb
	$(call flow_write_def,ebro_gdm,3_place)

# The early sign-off reads the placed top level
EARLY_ebro_gdm := $(EBRO_GDM_RESULTS)/3_place.def

place-ebro_gdm: $(EBRO_GDM_INPUTS)
	$(call flow_orfs,ebro_gdm) place
	$(call flow_write_def,ebro_gdm,3_place)
	$(call flow_report_modes,ebro_gdm,3_place)
	$(call flow_route_estimate,ebro_gdm,3_place)

picture-ebro_gdm: $(call flow_views,ebro_gdm)
	$(call flow_picture,ebro_gdm,3_place,place,1000)

# SRAM views with the clock lead, for the flow only
EBRO_GDM_SRAM      := RM_IHPSG13_1P_256x64_c2_bm_bist
EBRO_GDM_SRAM_KIT  := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EBRO_GDM_SRAM_LEAD := $(FLOW_WORK)/ebro_gdm/sram_lead
EBRO_GDM_LEAD_LIBS := $(EBRO_GDM_SRAM_LEAD)/$(EBRO_GDM_SRAM)_slow_1p08V_125C.lib \
                      $(EBRO_GDM_SRAM_LEAD)/$(EBRO_GDM_SRAM)_fast_1p32V_m55C.lib

$(EBRO_GDM_SRAM_LEAD)/$(EBRO_GDM_SRAM)_slow_1p08V_125C.lib: \
    $(EBRO_GDM_SRAM_KIT)/$(EBRO_GDM_SRAM)_slow_1p08V_125C.lib $(FLOW_DIR)/common/sram_lead.tcl
	tclsh $(FLOW_DIR)/common/sram_lead.tcl $< $@ 1.10

$(EBRO_GDM_SRAM_LEAD)/$(EBRO_GDM_SRAM)_fast_1p32V_m55C.lib: \
    $(EBRO_GDM_SRAM_KIT)/$(EBRO_GDM_SRAM)_fast_1p32V_m55C.lib $(FLOW_DIR)/common/sram_lead.tcl
	tclsh $(FLOW_DIR)/common/sram_lead.tcl $< $@ 0.55

# Insertion delay, skew, port registers and SRAM lead at the slow and fast
# corner, with the partitions' views that the flow read
define flow_top_clock_report
. $(call flow_views,ebro_gdm) && for corner in slow fast; do \
  libs=$${corner^^}_LIB_FILES; partition=$$(echo $${!libs} | tr ' ' '\n' | grep gdm_core_); \
  CORNER=$$corner LIB_FILES="$$(echo $${!libs} | sed 's|$(EBRO_GDM_SRAM_LEAD)|$(EBRO_GDM_SRAM_KIT)|')" \
  PARTITION_LIB=$$partition PARTITION_NETLIST=$(FLOW_WORK)/gdm_core/final/gdm_core.v \
  ODB_FILE=$(EBRO_GDM_RESULTS)/$(1).odb \
  MODE_SDC=$(FLOW_ROOT)/constraints/ebro_gdm.sdc PARASITICS=$(2) $(3) \
  $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -exit $(FLOW_DIR)/ebro_gdm/clock_report.tcl || exit 1; \
done > $(call flow_work,ebro_gdm)/$(1).clock.rpt 2>&1
grep '^CLOCK\|^LEAD' $(call flow_work,ebro_gdm)/$(1).clock.rpt
endef

.PHONY: cts-ebro_gdm grt-ebro_gdm route-ebro_gdm final-ebro_gdm picture-ebro_gdm-route

# Trunk, branches and trees, then repair on the tree's port budgets
cts-ebro_gdm: $(EBRO_GDM_INPUTS) $(EBRO_GDM_LEAD_LIBS)
	$(call flow_orfs,ebro_gdm) cts
	$(call flow_report_modes,ebro_gdm,4_cts)
	$(call flow_top_clock_report,4_cts,placement)

# Global route with the partitions' antenna diodes; detailed routing
# starts only from a global route without overflow
grt-ebro_gdm: $(EBRO_GDM_INPUTS) $(EBRO_GDM_LEAD_LIBS)
	$(call flow_orfs,ebro_gdm) grt
	grep -A9 'Final congestion report' $(call flow_work,ebro_gdm)/logs/ihp-sg13g2/ebro_gdm/base/5_1_grt.log | tail -10
	$(call flow_top_clock_report,5_1_grt,global_routing)

route-ebro_gdm: $(EBRO_GDM_INPUTS) $(EBRO_GDM_LEAD_LIBS)
	$(call flow_orfs,ebro_gdm) route

# Fill, extraction, the final report and the GDS with the partitions and
# frame SRAMs merged, then the files that sign-off reads. With the
# metal-only change these are the base layers in base/, which the change
# stage below takes to final/.
EBRO_GDM_FINAL := $(FLOW_WORK)/ebro_gdm/final
ifeq ($(TOP_LAYOUT),full)
EBRO_GDM_BASE      := $(EBRO_GDM_FINAL)
EBRO_GDM_FINAL_ODB := $(EBRO_GDM_RESULTS)/6_final.odb
else
EBRO_GDM_BASE      := $(FLOW_WORK)/ebro_gdm/base
EBRO_GDM_FINAL_ODB := $(FLOW_WORK)/ebro_gdm/eco/flow/results/ihp-sg13g2/ebro_gdm/eco/6_final.odb
endif

$(EBRO_GDM_BASE)/ebro_gdm.gds: $(EBRO_GDM_INPUTS) $(EBRO_GDM_LEAD_LIBS) \
    $(FLOW_WORK)/gdm_core/views/gdm_core.lef $(FLOW_WORK)/gdm_core/final/gdm_core.gds
	$(call flow_orfs,ebro_gdm) finish
	mkdir -p $(EBRO_GDM_BASE)
	cp $(EBRO_GDM_RESULTS)/6_final.def  $(EBRO_GDM_BASE)/ebro_gdm.def
	cp $(EBRO_GDM_RESULTS)/6_final.v    $(EBRO_GDM_BASE)/ebro_gdm.v
	cp $(EBRO_GDM_RESULTS)/6_final.spef $(EBRO_GDM_BASE)/ebro_gdm.spef
	cp $(EBRO_GDM_RESULTS)/scan_chains.txt $(EBRO_GDM_BASE)/scan_chains.txt
	cp $(EBRO_GDM_RESULTS)/6_final.gds  $@
	$(call flow_top_clock_report,6_final,placement,SPEF_FILE=$(EBRO_GDM_RESULTS)/6_final.spef)

final-ebro_gdm: $(EBRO_GDM_FINAL)/ebro_gdm.gds

# ----------------------------------------------------------------------------
# Metal-only change of the top level
# ----------------------------------------------------------------------------

# The change file connects spare cells of the routed base layers, the
# stage routes the touched nets again and checks that no cell moved, and
# the flow's final report and GDS merge run as the variant eco. The base
# layers stay in base/ for the frozen check and the mask comparison.
ifneq ($(TOP_LAYOUT),full)
ifeq ($(TOP_ECO_CHANGE),)
$(error TOP_LAYOUT=metal needs the change file as TOP_ECO_CHANGE)
endif
TOP_ECO         := $(FLOW_WORK)/ebro_gdm/eco
TOP_ECO_WORK    := $(TOP_ECO)/flow
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results/ihp-sg13g2/ebro_gdm/eco
TOP_ECO_REPORTS := $(TOP_ECO_WORK)/reports/ihp-sg13g2/ebro_gdm/eco
TOP_ECO_CORES   := 8

top_eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_DIR)/ebro_gdm/config.mk \
         WORK_HOME=$(TOP_ECO_WORK) FLOW_VARIANT=eco \
         PROJECT_DIR=$(FLOW_ROOT) \
         FLOW_WORK=$(FLOW_WORK) \
         NUM_CORES=$(TOP_ECO_CORES) \
         $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE))

$(EBRO_GDM_FINAL)/ebro_gdm.gds: $(EBRO_GDM_BASE)/ebro_gdm.gds $(TOP_ECO_CHANGE) \
    $(FLOW_DIR)/common/metal_eco.tcl | $(call flow_views,ebro_gdm)
	rm -rf $(TOP_ECO) $(EBRO_GDM_FINAL)
	mkdir -p $(TOP_ECO)/start $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS) $(EBRO_GDM_FINAL)
	cp $(EBRO_GDM_RESULTS)/6_final.odb $(TOP_ECO)/start/6_final.odb
	cp $(EBRO_GDM_RESULTS)/6_final.sdc $(TOP_ECO)/start/6_final.sdc
	@date +%s > $(TOP_ECO)/start.time
	. $(call flow_views,ebro_gdm) && CORNERS="slow fast" \
	  START_ODB=$(TOP_ECO)/start/6_final.odb START_SDC=$(TOP_ECO)/start/6_final.sdc \
	  CHAIN_REPORT=$(EBRO_GDM_BASE)/scan_chains.txt \
	  CHANGE_FILE=$(TOP_ECO_CHANGE) RESULTS_DIR=$(TOP_ECO_RESULTS) REPORTS_DIR=$(TOP_ECO_REPORTS) \
	  $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -threads $(TOP_ECO_CORES) -exit $(FLOW_DIR)/common/metal_eco.tcl \
	  > $(TOP_ECO)/metal_eco.log 2>&1 || { tail -20 $(TOP_ECO)/metal_eco.log; exit 1; }
	grep '^ECO' $(TOP_ECO)/metal_eco.log
	cp $(TOP_ECO)/start/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(top_eco_orfs) do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_final.def  $(EBRO_GDM_FINAL)/ebro_gdm.def
	cp $(TOP_ECO_RESULTS)/6_final.v    $(EBRO_GDM_FINAL)/ebro_gdm.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(EBRO_GDM_FINAL)/ebro_gdm.spef
	cp $(TOP_ECO_RESULTS)/scan_chains.txt $(EBRO_GDM_FINAL)/scan_chains.txt
	cp $(TOP_ECO_RESULTS)/6_final.gds  $@
	@echo "metal-only change of the top level: $$(( $$(date +%s) - $$(cat $(TOP_ECO)/start.time) )) s"
endif

SIGNOFF_BUILD += $(EBRO_GDM_FINAL)/ebro_gdm.gds

# Spare cells of each final layout, with master, place and cluster
$(GDM_CORE_FINAL)/spares.tsv: $(GDM_CORE_FINAL)/gdm_core.gds $(FLOW_ROOT)/scripts/spares.py
	python3 $(FLOW_ROOT)/scripts/spares.py list $(GDM_CORE_FINAL)/gdm_core.def $@

$(EBRO_GDM_FINAL)/spares.tsv: $(EBRO_GDM_FINAL)/ebro_gdm.gds $(FLOW_ROOT)/scripts/spares.py
	python3 $(FLOW_ROOT)/scripts/spares.py list $(EBRO_GDM_FINAL)/ebro_gdm.def $@

SIGNOFF_BUILD += $(GDM_CORE_FINAL)/spares.tsv $(EBRO_GDM_FINAL)/spares.tsv

# Picture of the routed top level of the release, wires shown
picture-ebro_gdm-route: $(call flow_views,ebro_gdm)
	. $(call flow_views,ebro_gdm) && DEF_FILE=$(EBRO_GDM_FINAL)/ebro_gdm.def \
	  IMAGE_FILE=$(FLOW_ROOT)/doc/img/ebro_gdm_route.png IMAGE_WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -no_init -exit $(FLOW_DIR)/ebro_gdm/picture_route.tcl

# ----------------------------------------------------------------------------
# Content stamps of the stages
# ----------------------------------------------------------------------------

# The stage targets above also depend on the stamps of their stages.
include $(FLOW_DIR)/stages.mk

# ----------------------------------------------------------------------------
# Standard delay files of the final layouts
# ----------------------------------------------------------------------------

# Delays and timing checks of a level's final layout at one corner, next to
# its final files. The DEF, netlist and parasitics of final/ are copied
# together at the end of a run, while results/ is rewritten stage by stage
# during a rebuild, so the layout is read from final/. The top level reads
# the partition as a macro with its timing view of the same corner.
SDF_CORNERS := slow fast

# flow_sdf LEVEL, corner, extra Liberty files
define flow_sdf
. $(call flow_views,$(1)) && CORNER=$(2) LIB_FILES="$(call corner_libs,$(2)) $(3)" \
  LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" DEF_FILE=$(word 1,$^) SPEF_FILE=$(word 2,$^) \
  MODE_SDC=$(FLOW_ROOT)/constraints/$(1).sdc SDF_FILE=$@ \
  $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -threads $(FLOW_CORES) -exit $(FLOW_DIR)/common/write_sdf.tcl \
  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; rm -f $@; exit 1; }
grep '^SDF' $(basename $@).log
endef

$(GDM_CORE_FINAL)/gdm_core_%.sdf: $(GDM_CORE_FINAL)/gdm_core.def $(GDM_CORE_FINAL)/gdm_core.spef \
    $(FLOW_DIR)/common/write_sdf.tcl $(FLOW_ROOT)/constraints/gdm_core.sdc | $(call flow_views,gdm_core)
	$(call flow_sdf,gdm_core,$*,)

$(EBRO_GDM_FINAL)/ebro_gdm_%.sdf: $(EBRO_GDM_FINAL)/ebro_gdm.def $(EBRO_GDM_FINAL)/ebro_gdm.spef \
    $(GDM_CORE_VIEWS)/gdm_core_%.lib $(FLOW_DIR)/common/write_sdf.tcl \
    $(FLOW_ROOT)/constraints/ebro_gdm.sdc | $(call flow_views,ebro_gdm)
	$(call flow_sdf,ebro_gdm,$*,$(GDM_CORE_VIEWS)/gdm_core_$*.lib)

.PHONY: sdf sdf-gdm_core sdf-ebro_gdm
sdf: sdf-gdm_core sdf-ebro_gdm
sdf-gdm_core: $(foreach corner,$(SDF_CORNERS),$(GDM_CORE_FINAL)/gdm_core_$(corner).sdf)
sdf-ebro_gdm: $(foreach corner,$(SDF_CORNERS),$(EBRO_GDM_FINAL)/ebro_gdm_$(corner).sdf)

SIGNOFF_BUILD += $(foreach corner,$(SDF_CORNERS),$(GDM_CORE_FINAL)/gdm_core_$(corner).sdf \
                   $(EBRO_GDM_FINAL)/ebro_gdm_$(corner).sdf)

# ----------------------------------------------------------------------------
# Metal-only ECO rehearsal on the partition
# ----------------------------------------------------------------------------

# A scratch copy of the partition's final database takes a spare inverter
# pair, is routed again and goes through the flow's final report and GDS
# merge as a variant of its own. The release's files are only read, and
# ECO_START_ODB, ECO_START_SDC and ECO_START_DEF can name a saved copy.
ECO_REHEARSAL   := $(FLOW_WORK)/gdm_core/eco-rehearsal
ECO_CHANGE      := $(FLOW_ROOT)/eco/rehearsal_inverter_pair.tcl
ECO_CORES       := 4
ECO_START_ODB   ?= $(GDM_CORE_RESULTS)/6_final.odb
ECO_START_SDC   ?= $(GDM_CORE_RESULTS)/6_final.sdc
ECO_START_DEF   ?= $(GDM_CORE_FINAL)/gdm_core.def
ECO_WORK        := $(ECO_REHEARSAL)/flow
ECO_RESULTS     := $(ECO_WORK)/results/ihp-sg13g2/gdm_core/eco
ECO_REPORTS     := $(ECO_WORK)/reports/ihp-sg13g2/gdm_core/eco

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_DIR)/gdm_core/config.mk \
         WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
         PROJECT_DIR=$(FLOW_ROOT) \
         FLOW_WORK=$(FLOW_WORK) \
         NUM_CORES=$(ECO_CORES) \
         $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE))

.PHONY: eco-rehearsal

# Start copy, the change on it as the fill stage's result, then the final
# report (extraction, netlist, DEF) and the merged GDS
eco-rehearsal: | $(call flow_views,gdm_core)
	rm -rf $(ECO_REHEARSAL)/start $(ECO_WORK) $(ECO_REHEARSAL)/final
	mkdir -p $(ECO_REHEARSAL)/start $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_REHEARSAL)/final
	cp $(ECO_START_ODB) $(ECO_REHEARSAL)/start/6_final.odb
	cp $(ECO_START_SDC) $(ECO_REHEARSAL)/start/6_final.sdc
	cp $(ECO_START_DEF) $(ECO_REHEARSAL)/start/gdm_core.def
	. $(call flow_views,gdm_core) && CORNERS="slow fast" \
	  START_ODB=$(ECO_REHEARSAL)/start/6_final.odb START_SDC=$(ECO_REHEARSAL)/start/6_final.sdc \
	  CHANGE_FILE=$(ECO_CHANGE) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	  $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -threads $(ECO_CORES) -exit $(FLOW_DIR)/common/metal_eco.tcl \
	  > $(ECO_REHEARSAL)/metal_eco.log 2>&1 || { tail -20 $(ECO_REHEARSAL)/metal_eco.log; exit 1; }
	grep '^ECO' $(ECO_REHEARSAL)/metal_eco.log
	cp $(ECO_REHEARSAL)/start/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(eco_orfs) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def  $(ECO_REHEARSAL)/final/gdm_core.def
	cp $(ECO_RESULTS)/6_final.v    $(ECO_REHEARSAL)/final/gdm_core.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_REHEARSAL)/final/gdm_core.spef
	cp $(ECO_RESULTS)/6_final.gds  $(ECO_REHEARSAL)/final/gdm_core.gds

# ----------------------------------------------------------------------------
# Paths of the metal-only change
# ----------------------------------------------------------------------------

# Worst setup and hold slack through every net that the change routed anew
# and at the pins that it moved, in every mode at the slow and fast corner,
# on the base layers and on the changed layout, each with the flow's own
# parasitics. Nets and pins that exist in only one layout are left out of
# that layout's run.
ifneq ($(TOP_LAYOUT),full)
TOP_ECO_PATHS := $(TOP_ECO)/paths

.PHONY: eco-paths
eco-paths: $(EBRO_GDM_FINAL)/ebro_gdm.gds | $(call flow_views,ebro_gdm)
	rm -rf $(TOP_ECO_PATHS)
	mkdir -p $(TOP_ECO_PATHS)
	sed -n 's/^ECO: [0-9]* nets to route: //p' $(TOP_ECO)/metal_eco.log | tr ',' '\n' \
	  | sed 's/^ */net /' > $(TOP_ECO_PATHS)/final.objects
	sed -n 's/^ECO: shifted /net /p' $(TOP_ECO)/metal_eco.log >> $(TOP_ECO_PATHS)/final.objects
	sed -n 's/^ECO: \([^ ]*\) moved from .*/pin \1/p' $(TOP_ECO)/metal_eco.log >> $(TOP_ECO_PATHS)/final.objects
	grep -v ' eco_\| spare_c' $(TOP_ECO_PATHS)/final.objects > $(TOP_ECO_PATHS)/base.objects
	. $(call flow_views,ebro_gdm) && for layout in base final; do \
	  case $$layout in base) folder=$(EBRO_GDM_BASE); odb=$(EBRO_GDM_RESULTS)/6_final.odb;; \
	    final) folder=$(EBRO_GDM_FINAL); odb=$(EBRO_GDM_FINAL_ODB);; esac; \
	  for corner in slow fast; do \
	    libs=$${corner^^}_LIB_FILES; \
	    for mode in $(FLOW_MODES); do \
	      CORNER=$$corner SIGNOFF_MODE=$$mode ODB_FILE=$$odb SPEF_FILE=$$folder/ebro_gdm.spef \
	      LIB_FILES="$$(echo $${!libs} | sed 's|$(EBRO_GDM_SRAM_LEAD)|$(EBRO_GDM_SRAM_KIT)|')" \
	      MODE_SDC=$(FLOW_ROOT)/constraints/ebro_gdm.sdc NETS_FILE=$(TOP_ECO_PATHS)/$$layout.objects \
	      REPORT_FILE=$(TOP_ECO_PATHS)/$$layout.$$mode.$$corner.rpt \
	      $(or $(OPENROAD_EXE),$(FLOW_VIEWER)) -no_init -threads $(TOP_ECO_CORES) -exit \
	        $(FLOW_ROOT)/scripts/eco_paths.tcl > $(TOP_ECO_PATHS)/$$layout.$$mode.$$corner.log 2>&1 \
	        || { tail -5 $(TOP_ECO_PATHS)/$$layout.$$mode.$$corner.log; exit 1; }; \
	    done; \
	  done; \
	done
	awk -f $(FLOW_ROOT)/scripts/eco_paths.awk $(TOP_ECO_PATHS)/base.*.rpt $(TOP_ECO_PATHS)/final.*.rpt \
	  > $(TOP_ECO_PATHS)/paths.txt
	cat $(TOP_ECO_PATHS)/paths.txt
endif
