# ============================================================================
# flow.mk : layout flow targets through placement
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
FLOW_CORES  := 8
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR   := $(PROJECT_DIR)/build
FLOW_WORK   ?= $(BUILD_DIR)
VIEWER      ?= openroad
MODES       := func scan_shift scan_capture mbist

# Router executable
-include $(PROJECT_DIR)/tools/layout.mk

# Inputs from synthesis, by level
GDM_CORE_NETLIST ?= $(BUILD_DIR)/gdm_core/synth/gdm_core.v
GDM_CORE_SDC     ?= $(FLOW_DIR)/gdm_core/flow.sdc
EBRO_GDM_NETLIST ?= $(BUILD_DIR)/ebro_gdm/synth/ebro_gdm.v
EBRO_GDM_SDC     ?= $(FLOW_DIR)/ebro_gdm/flow.sdc

# ----------------------------------------------------------------------------
# Flow call and files of one level
# ----------------------------------------------------------------------------

# The netlist and SDC are copied in by the rules below, which also clear the
# later stages, so the flow is told they are up to date (-o) and never runs
# its own synthesis.
level_work    = $(FLOW_WORK)/$(1)/flow
level_results = $(call level_work,$(1))/results/ihp-sg13g2/$(1)/base

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
         WORK_HOME=$(call level_work,$(1)) \
         PROJECT_DIR=$(PROJECT_DIR) \
         FLOW_WORK=$(FLOW_WORK) \
         NUM_CORES=$(FLOW_CORES) \
         $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) \
         -o $(call level_results,$(1))/1_2_yosys.v \
         -o $(call level_results,$(1))/1_2_yosys.sdc

# Views of a level as shell variables, for the checks and pictures
views = $(call level_work,$(1))/views.sh
define views_rule
$(call views,$(1)): $(FLOW_DIR)/$(1)/config.mk
	mkdir -p $$(dir $$@)
	$$(call orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR \
	  | sed -n 's/^\([A-Z_]*\): *\(.*\)$$$$/export \1="\2"/p' > $$@
endef

# Router database as DEF, which every tool reads
write_def = ODB_FILE=$(call level_results,$(1))/$(2).odb \
            DEF_FILE=$(call level_results,$(1))/$(2).def \
            $(or $(OPENROAD_EXE),$(VIEWER)) -no_init -exit $(FLOW_DIR)/common/write_def.tcl

# Slack of every mode at the slow corner
define report_modes
. $(call views,$(1)) && for mode in $(MODES); do \
  SIGNOFF_MODE=$$mode ODB_FILE=$(call level_results,$(1))/$(2).odb \
  MODE_SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
  $(or $(OPENROAD_EXE),$(VIEWER)) -no_init -exit $(FLOW_DIR)/common/report_modes.tcl; \
done > $(call level_work,$(1))/$(2).modes.rpt 2>&1
grep '^MODE' $(call level_work,$(1))/$(2).modes.rpt
endef

# Constraints, macros and supplies in every mode, then the floorplan targets
define check_level
. $(call views,$(1)) && for mode in $(MODES); do \
  SIGNOFF_MODE=$$mode DEF_FILE=$(call level_results,$(1))/$(2).def \
  LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" LIB_FILES="$$SLOW_LIB_FILES" \
  MODE_SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
  $(VIEWER) -no_init -exit $(FLOW_DIR)/common/ci_checks.tcl || exit 1; \
done > $(call level_work,$(1))/$(2).ci.log 2>&1 \
  || { grep 'FAIL' $(call level_work,$(1))/$(2).ci.log; exit 1; }
grep -h 'PASS\|FAIL' $(call level_work,$(1))/$(2).ci.log | sort | uniq -c
! grep -E 'STA-[0-9]+\].* not found' $(call level_work,$(1))/$(2).ci.log
. $(call views,$(1)) && LEVEL=$(1) STAGE=place \
  DEF_FILE=$(call level_results,$(1))/$(2).def \
  LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
  CONFIG_FILE=$(FLOW_DIR)/$(1)/config.mk \
  $(VIEWER) -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl \
  | grep -v 'INFO ODB\|^OpenROAD\|^Features\|^This program\|^Components'; \
  exit $${PIPESTATUS[0]}
endef

# Picture of a placed level
define picture
. $(call views,$(1)) && DEF_FILE=$(call level_results,$(1))/$(2).def \
  IMAGE_FILE=$(PROJECT_DIR)/doc/img/$(1)_$(3).png IMAGE_WIDTH=$(4) \
  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(FLOW_DIR)/common/picture.tcl
endef

SHELL := /bin/bash

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

GDM_CORE_RESULTS := $(call level_results,gdm_core)

$(GDM_CORE_RESULTS)/1_2_yosys.v: $(GDM_CORE_NETLIST)
	mkdir -p $(dir $@)
	rm -f $(GDM_CORE_RESULTS)/[1-6]_*
	cp $< $@

$(GDM_CORE_RESULTS)/1_2_yosys.sdc: $(GDM_CORE_SDC) $(GDM_CORE_RESULTS)/1_2_yosys.v
	cp $< $@

$(eval $(call views_rule,gdm_core))

GDM_CORE_INPUTS := $(GDM_CORE_RESULTS)/1_2_yosys.v $(GDM_CORE_RESULTS)/1_2_yosys.sdc \
                   $(call views,gdm_core)

.PHONY: floorplan-gdm_core place-gdm_core ci-gdm_core picture-gdm_core abstract-gdm_core

floorplan-gdm_core: $(GDM_CORE_INPUTS)
	$(call orfs,gdm_core) floorplan
	$(call write_def,gdm_core,2_floorplan)

place-gdm_core: $(GDM_CORE_INPUTS)
	$(call orfs,gdm_core) place
	$(call write_def,gdm_core,3_place)
	$(call report_modes,gdm_core,3_place)

# Through global placement and its legalization, then the checks, which
# need cells on rows to judge keep-outs and supply connections
ci-gdm_core: $(GDM_CORE_INPUTS)
	@date +%s > $(call level_work,gdm_core)/ci.start
	$(call orfs,gdm_core) place
	$(call write_def,gdm_core,3_place)
	$(call check_level,gdm_core,3_place)
	@echo "ci-gdm_core: $$(( $$(date +%s) - $$(cat $(call level_work,gdm_core)/ci.start) )) s"

picture-gdm_core: $(call views,gdm_core)
	$(call picture,gdm_core,3_place,place,900)

# Abstract of the placed partition for the top level: LEF and one timing
# view per corner, each written in a session of its own
abstract-gdm_core: $(call views,gdm_core)
	. $(call views,gdm_core) && for corner in slow fast; do \
	  libs=$${corner^^}_LIB_FILES; \
	  CORNER=$$corner LIB_FILES="$${!libs}" ODB_FILE=$(GDM_CORE_RESULTS)/3_place.odb \
	  OUTPUT_DIR=$(GDM_CORE_RESULTS) VIEWS_SDC=$(PROJECT_DIR)/constraints/gdm_core_views.sdc \
	  $(or $(OPENROAD_EXE),$(VIEWER)) -no_init -exit $(FLOW_DIR)/common/abstract.tcl || exit 1; \
	done
