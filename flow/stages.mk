# ============================================================================
# stages.mk : content stamps of the layout flow's stages
# ============================================================================

# Stages in flow order, each with the name patterns of its files
FLOW_STAGES := 1_synth:1_synth.* \
               2_floorplan:2_* \
               3_place:3_* \
               4_cts:4_* \
               5_1_grt:5_1_*,5_global_route.* \
               5_2_route:5_2_*,5_route_drc.* \
               5_3_fillcell:5_3_*,5_route.* \
               6_finish:6_*

flow_stage_names := $(foreach stage,$(FLOW_STAGES),$(firstword $(subst :, ,$(stage))))

flow_stage_dir = $(call flow_work,$(1))/stages
flow_stamps    = $(foreach stage,$(flow_stage_names),$(call flow_stage_dir,$(1))/$(stage).sha256)
flow_stamps_to_place = $(foreach stage,1_synth 2_floorplan 3_place,$(call flow_stage_dir,$(1))/$(stage).sha256)

# Hook files that the flow's Makefile names as inputs, given to it as old
flow_stage_old = $(file <$(call flow_stage_dir,$(1))/assume_old.args)

# The flow dates its results against few of our hooks. A stage's stamp
# holds the hash of every hook that it sources, found through the flow's
# own scripts and variables, and of config.mk. A changed stamp clears the
# files of its stage and of every later one. The copied constraints are
# read by the first stage.
define flow_stages_rule
$(call flow_stamps,$(1)) &: $(call flow_results,$(1))/1_2_yosys.sdc FORCE
	@mkdir -p $(call flow_stage_dir,$(1))
	@$$(call flow_orfs,$(1)) print-ISSUE_VARIABLES > $(call flow_stage_dir,$(1))/variables.txt
	@LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) FLOW_ROOT=$(FLOW_ROOT) \
	  CONFIG_FILE=$(FLOW_DIR)/$(1)/config.mk VARIABLES_FILE=$(call flow_stage_dir,$(1))/variables.txt \
	  STAGE_DIR=$(call flow_stage_dir,$(1)) FIRST_STAGE_INPUTS=$(call flow_results,$(1))/1_2_yosys.sdc \
	  tclsh $(FLOW_DIR)/common/stage_stamps.tcl $(foreach stage,$(FLOW_STAGES),'$(stage)')

.PHONY: stages-$(1)
stages-$(1): $(call flow_stamps,$(1))
	@for stage in $(flow_stage_names); do \
	  sed "s|^[0-9a-f]* *|$$$$stage  |" $(call flow_stage_dir,$(1))/$$$$stage.inputs; \
	done
endef

$(eval $(call flow_stages_rule,gdm_core))
$(eval $(call flow_stages_rule,ebro_gdm))

# ----------------------------------------------------------------------------
# Stage targets of flow.mk
# ----------------------------------------------------------------------------

$(GDM_CORE_RESULTS)/3_place.odb: $(call flow_stamps_to_place,gdm_core)
$(GDM_CORE_FINAL)/gdm_core.gds: $(call flow_stamps,gdm_core)
floorplan-gdm_core place-gdm_core ci-gdm_core cts-gdm_core grt-gdm_core route-gdm_core: \
    $(call flow_stamps,gdm_core)

$(EBRO_GDM_RESULTS)/3_place.odb: $(call flow_stamps_to_place,ebro_gdm)
# With the metal-only change, the flow's own results are the base layers,
# and the change stage follows them through its own prerequisites
$(EBRO_GDM_BASE)/ebro_gdm.gds: $(call flow_stamps,ebro_gdm)
floorplan-ebro_gdm place-ebro_gdm cts-ebro_gdm grt-ebro_gdm route-ebro_gdm: \
    $(call flow_stamps,ebro_gdm)
