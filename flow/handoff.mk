# ============================================================================
# handoff.mk : committed views and the hand-off to chip integration
# ============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_STAGE   := $(HANDOFF_DIR).part
HANDOFF_WORK    := $(HANDOFF_DIR).work
HANDOFF_WALL_S  ?= 1800
VIEWS_DIR       := views
VIEWS_BUILD     ?= build/views
JOINED_DIR      ?= $(OWN_DIR)/joined
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SDC_ARRIVAL     := /opt/signoff/sdc.tcl

# The timer that sign-off runs writes the SDC, and OpenSTA alone reads it
# back, as an integrator's timer would.
SDC_WRITER ?= openroad
SDC_READER ?= sta
ROUTER      = $(or $(OPENROAD_EXE),$(FLOW_VIEWER))

# Layouts of the levels, as sign-off reads them, and the macros that each
# level's GDS must hold
CORE_LEFS   = $$TECH_LEF $$SC_LEF $(GDM_CORE_SRAMS:%=$$PLATFORM_DIR/lef/%.lef)
top_lefs    = $$TECH_LEF $$SC_LEF $$PLATFORM_DIR/lef/$(EBRO_GDM_SRAM).lef $(1)
CORE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist=2 RM_IHPSG13_1P_256x64_c2_bm_bist=1
TOP_MACROS  = gdm_core=4 $(EBRO_GDM_SRAM)=2

# ============================================================================
# Standalone SDC
# ============================================================================
# mode_sdc LEVEL, mode, DEF, SPEF, LEF files, partition views, output, period
# of a speed grade
define mode_sdc
. $(call flow_views,$(1)) && SIGNOFF_MODE=$(2) DEF_FILE=$(3) SPEF_FILE=$(4) LEF_FILES="$(5)" \
  $(if $(8),CLK_PERIOD_NS=$(8)) \
  SLOW_LIBS="$(call corner_libs,slow) $(if $(6),$(6)/gdm_core_slow.lib)" \
  TYP_LIBS="$(call corner_libs,typ) $(if $(6),$(6)/gdm_core_typ.lib)" \
  FAST_LIBS="$(call corner_libs,fast) $(if $(6),$(6)/gdm_core_fast.lib)" \
  MODE_SDC=constraints/$(1).sdc SDC_FILE=$(7) \
  timeout $(HANDOFF_WALL_S) $(SDC_WRITER) -no_init -threads 1 -exit scripts/mode_sdc.tcl > $(7).log 2>&1 \
  || { tail -20 $(7).log; echo "SDC $(1) $(2): FAIL"; exit 1; }
endef

# check_sdc LEVEL, SDC, netlist, partition views
define check_sdc
. $(call flow_views,$(1)) && SDC_FILE=$(2) NETLIST_FILE=$(3) TOP=$(1) \
  LIB_FILES="$(call corner_libs,slow) $(if $(4),$(4)/gdm_core_slow.lib)" \
  timeout $(HANDOFF_WALL_S) $(SDC_READER) -no_init -no_splash -exit scripts/check_sdc.tcl
endef

# ============================================================================
# Committed views
# ============================================================================
# The partition abstract that the top is routed with, and the SDC of each
# mode and level. build/views holds them as built, and views/ as committed;
# sign-off's rebuilt check holds the two equal.
# The 125 MHz grade's files differ only in the period of clk.
VIEW_SDC   := $(foreach level,gdm_core ebro_gdm,$(FLOW_MODES:%=$(VIEWS_BUILD)/$(level).%.sdc))
GRADE_SDC  := $(foreach level,gdm_core ebro_gdm,$(FLOW_MODES:%=$(VIEWS_BUILD)/$(level)_125.%.sdc))
VIEW_FILES := $(VIEWS_BUILD)/gdm_core.lef $(VIEW_SDC) $(GRADE_SDC)

# The router's banner line is left out of the committed abstract. The file
# is rewritten only when its content changes, and it never starts the flow.
$(VIEWS_BUILD)/gdm_core.lef: FORCE
	@test -f $(GDM_CORE_VIEWS)/gdm_core.lef \
	  || { echo "views: no $(GDM_CORE_VIEWS)/gdm_core.lef, build it with make views-gdm_core"; exit 1; }
	@mkdir -p $(@D)
	@sed '/^# generated-by/d' $(GDM_CORE_VIEWS)/gdm_core.lef > $@.part
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; echo "views: $@ renewed"; fi

$(VIEWS_BUILD)/gdm_core.%.sdc: $(GDM_CORE_FINAL)/gdm_core.def $(GDM_CORE_FINAL)/gdm_core.spef \
    $(GDM_CORE_FINAL)/gdm_core.v constraints/gdm_core.sdc $(SDC_ARRIVAL) scripts/mode_sdc.tcl scripts/check_sdc.tcl
	@mkdir -p $(@D)/new
	@$(call mode_sdc,gdm_core,$*,$(GDM_CORE_FINAL)/gdm_core.def,$(GDM_CORE_FINAL)/gdm_core.spef,$(CORE_LEFS),,$(@D)/new/$(@F))
	@$(call check_sdc,gdm_core,$(@D)/new/$(@F),$(GDM_CORE_FINAL)/gdm_core.v,)
	@mv $(@D)/new/$(@F) $@

$(VIEWS_BUILD)/ebro_gdm.%.sdc: $(EBRO_GDM_FINAL)/ebro_gdm.def $(EBRO_GDM_FINAL)/ebro_gdm.spef \
    $(EBRO_GDM_FINAL)/ebro_gdm.v $(VIEWS_BUILD)/gdm_core.lef \
    $(GDM_CORE_VIEWS)/gdm_core_slow.lib $(GDM_CORE_VIEWS)/gdm_core_typ.lib $(GDM_CORE_VIEWS)/gdm_core_fast.lib \
    constraints/ebro_gdm.sdc $(SDC_ARRIVAL) scripts/mode_sdc.tcl scripts/check_sdc.tcl
	@mkdir -p $(@D)/new
	@$(call mode_sdc,ebro_gdm,$*,$(EBRO_GDM_FINAL)/ebro_gdm.def,$(EBRO_GDM_FINAL)/ebro_gdm.spef,$(call top_lefs,$(GDM_CORE_VIEWS)/gdm_core.lef),$(GDM_CORE_VIEWS),$(@D)/new/$(@F))
	@$(call check_sdc,ebro_gdm,$(@D)/new/$(@F),$(EBRO_GDM_FINAL)/ebro_gdm.v,$(GDM_CORE_VIEWS))
	@mv $(@D)/new/$(@F) $@

$(VIEWS_BUILD)/gdm_core_125.%.sdc: $(GDM_CORE_FINAL)/gdm_core.def $(GDM_CORE_FINAL)/gdm_core.spef \
    $(GDM_CORE_FINAL)/gdm_core.v constraints/gdm_core.sdc $(SDC_ARRIVAL) scripts/mode_sdc.tcl scripts/check_sdc.tcl
	@mkdir -p $(@D)/new
	@$(call mode_sdc,gdm_core,$*,$(GDM_CORE_FINAL)/gdm_core.def,$(GDM_CORE_FINAL)/gdm_core.spef,$(CORE_LEFS),,$(@D)/new/$(@F),$(GRADE_PERIOD_125))
	@$(call check_sdc,gdm_core,$(@D)/new/$(@F),$(GDM_CORE_FINAL)/gdm_core.v,)
	@mv $(@D)/new/$(@F) $@

$(VIEWS_BUILD)/ebro_gdm_125.%.sdc: $(EBRO_GDM_FINAL)/ebro_gdm.def $(EBRO_GDM_FINAL)/ebro_gdm.spef \
    $(EBRO_GDM_FINAL)/ebro_gdm.v $(VIEWS_BUILD)/gdm_core.lef \
    $(GDM_CORE_VIEWS)/gdm_core_slow.lib $(GDM_CORE_VIEWS)/gdm_core_typ.lib $(GDM_CORE_VIEWS)/gdm_core_fast.lib \
    constraints/ebro_gdm.sdc $(SDC_ARRIVAL) scripts/mode_sdc.tcl scripts/check_sdc.tcl
	@mkdir -p $(@D)/new
	@$(call mode_sdc,ebro_gdm,$*,$(EBRO_GDM_FINAL)/ebro_gdm.def,$(EBRO_GDM_FINAL)/ebro_gdm.spef,$(call top_lefs,$(GDM_CORE_VIEWS)/gdm_core.lef),$(GDM_CORE_VIEWS),$(@D)/new/$(@F),$(GRADE_PERIOD_125))
	@$(call check_sdc,ebro_gdm,$(@D)/new/$(@F),$(EBRO_GDM_FINAL)/ebro_gdm.v,$(GDM_CORE_VIEWS))
	@mv $(@D)/new/$(@F) $@

# Layout files come from the flow, which the views never start
VIEW_LAYOUTS := $(GDM_CORE_FINAL)/gdm_core.def $(GDM_CORE_FINAL)/gdm_core.spef $(GDM_CORE_FINAL)/gdm_core.v \
                $(EBRO_GDM_FINAL)/ebro_gdm.def $(EBRO_GDM_FINAL)/ebro_gdm.spef $(EBRO_GDM_FINAL)/ebro_gdm.v \
                $(GDM_CORE_VIEWS)/gdm_core_slow.lib $(GDM_CORE_VIEWS)/gdm_core_typ.lib $(GDM_CORE_VIEWS)/gdm_core_fast.lib

$(VIEW_LAYOUTS):
	@echo "views: no $@, build the layouts first (make final-gdm_core views-gdm_core final-ebro_gdm)"; exit 1

.PHONY: views
views: $(VIEW_FILES)
	@for file in $(VIEW_FILES); do \
	  cmp -s $$file $(VIEWS_DIR)/$$(basename $$file) \
	    || { cp $$file $(VIEWS_DIR)/ && echo "views: $(VIEWS_DIR)/$$(basename $$file) renewed"; }; \
	done

# Sign-off compares the committed views with these
SIGNOFF_BUILD += $(VIEW_FILES)

# ============================================================================
# Hand-off inputs
# ============================================================================
# handoff_level_inputs SIGN-OFF FOLDER: what one level's run leaves
handoff_level_inputs = $(1)/report.json $(1)/layout/final.v $(1)/layout/final.def \
  $(SIGNOFF_CORNERS:%=$(1)/parasitics/%.spef) \
  $(foreach mode,$(FLOW_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(1)/timing/$(mode)/$(corner)/setup.rpt $(1)/timing/$(mode)/$(corner)/hold.rpt)) \
  $(1)/ir/VDD.log $(1)/ir/VSS.log $(1)/ir/VDD.voltage.csv $(1)/ir/VSS.voltage.csv $(1)/lvs/extract.log

HANDOFF_FLAT   := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/flat/$(mode).$(corner).rpt))
HANDOFF_JOINED := $(JOINED_DIR)/joined_grid.rpt $(JOINED_DIR)/VDD.items.tsv $(JOINED_DIR)/VSS.items.tsv

# The 125 MHz grade's runs judge the same layouts at their own period
HANDOFF_GRADE       ?= 125
HANDOFF_PERIOD       = $(GRADE_PERIOD_$(HANDOFF_GRADE))
CORE_GRADE_SIGNOFF   = $(CORE_SIGNOFF)_$(HANDOFF_GRADE)
TOP_GRADE_SIGNOFF    = $(TOP_SIGNOFF)_$(HANDOFF_GRADE)

HANDOFF_INPUTS = $(call handoff_level_inputs,$(CORE_SIGNOFF)) $(call handoff_level_inputs,$(TOP_SIGNOFF)) \
  $(CORE_GRADE_SIGNOFF)/report.json $(TOP_GRADE_SIGNOFF)/report.json \
  $(GDM_CORE_FINAL)/gdm_core.gds $(GDM_CORE_FINAL)/gdm_core.def $(GDM_CORE_FINAL)/gdm_core.spef \
  $(EBRO_GDM_FINAL)/ebro_gdm.gds $(EBRO_GDM_FINAL)/ebro_gdm.def $(EBRO_GDM_FINAL)/ebro_gdm.spef \
  $(GDM_CORE_VIEWS)/gdm_core.lef $(GDM_CORE_VIEWS)/gdm_core_slow.lib $(GDM_CORE_VIEWS)/gdm_core_typ.lib \
  $(GDM_CORE_VIEWS)/gdm_core_fast.lib $(call flow_views,gdm_core) $(call flow_views,ebro_gdm) \
  $(GDM_CORE_FINAL)/spares.tsv $(EBRO_GDM_FINAL)/spares.tsv \
  $(MASK_OUT)/changed_masks.txt $(MASK_OUT)/layers.tsv \
  $(SDF_CORNERS:%=$(GDM_CORE_FINAL)/gdm_core_%.sdf) $(SDF_CORNERS:%=$(EBRO_GDM_FINAL)/ebro_gdm_%.sdf) \
  $(HANDOFF_FLAT) $(HANDOFF_JOINED)

# Every input is looked for before anything is copied, and each missing
# one is named.
.PHONY: handoff-inputs
handoff-inputs:
	@test -z "$(SPEED_GRADE)" || { echo "hand-off: FAIL, it holds every grade, so run it without SPEED_GRADE"; exit 1; }
	@test -n "$(HANDOFF_PERIOD)" || { echo "hand-off: FAIL, no period for the grade $(HANDOFF_GRADE)"; exit 1; }
	@for name in GDM_CORE_FINAL EBRO_GDM_FINAL GDM_CORE_VIEWS CORE_SIGNOFF TOP_SIGNOFF OWN_DIR; do \
	  case $$name in \
	    GDM_CORE_FINAL) value="$(GDM_CORE_FINAL)";; EBRO_GDM_FINAL) value="$(EBRO_GDM_FINAL)";; \
	    GDM_CORE_VIEWS) value="$(GDM_CORE_VIEWS)";; CORE_SIGNOFF) value="$(CORE_SIGNOFF)";; \
	    TOP_SIGNOFF) value="$(TOP_SIGNOFF)";; OWN_DIR) value="$(OWN_DIR)";; \
	  esac; \
	  test -n "$$value" || { echo "hand-off: FAIL, $$name is not set (flow/flow.mk or tools/checks.mk not read)"; exit 1; }; \
	done
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "hand-off: missing $$file"; missing=1; }; \
	done; \
	for folder in $(CORE_SIGNOFF) $(TOP_SIGNOFF); do \
	  ls $$folder/drc/*.lyrdb > /dev/null 2>&1 || { echo "hand-off: missing the DRC markers in $$folder/drc"; missing=1; }; \
	done; \
	for final in $(GDM_CORE_FINAL)/gdm_core $(EBRO_GDM_FINAL)/ebro_gdm; do \
	  test $$(dirname $$final)/spares.tsv -nt $$final.gds \
	    || { echo "hand-off: $$(dirname $$final)/spares.tsv is older than $$final.gds"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "hand-off: FAIL, inputs missing"; exit 1; fi; \
	echo "hand-off: all inputs present"

# ============================================================================
# Hand-off
# ============================================================================
# put FILE, DESTINATION, origin: a file into the hand-off, with its origin
handoff_put = mkdir -p $(HANDOFF_STAGE)/$$(dirname $(2)) && cp $(1) $(HANDOFF_STAGE)/$(2) \
  && printf '%s\t%s\n' "$(2)" "$(3)" >> $(HANDOFF_WORK)/origins.tsv

# take SOURCE, DESTINATION: a copy, whose origin is its source
handoff_take = $(call handoff_put,$(1),$(2),$(1))

# handoff_summaries LEVEL, sign-off folder, speed grade (none for the
# release): what the run's report says of timing, IR, DRC and LVS
define handoff_summaries
for check in slack:timing ir:ir drc:drc lvs:lvs; do \
  folder=$(1)/reports/$(if $(3),grade_$(3)/)$${check#*:}; \
  mkdir -p $(HANDOFF_STAGE)/$$folder \
  && python3 scripts/handoff.py summary $(2)/report.json $(HANDOFF_STAGE)/$$folder/summary.txt $${check%:*} \
  && printf '%s\t%s\n' "$$folder/summary.txt" "$(2)/report.json, check $${check%:*}" \
       >> $(HANDOFF_WORK)/origins.tsv || exit 1; \
done
endef

# handoff_level LEVEL, sign-off folder: netlist, parasitics and reports
define handoff_level
$(call handoff_take,$(2)/layout/final.v,$(1)/netlist/$(1).v)
for corner in $(SIGNOFF_CORNERS); do \
  $(call handoff_take,$(2)/parasitics/$$corner.spef,$(1)/spef/$(1)_$$corner.spef) || exit 1; \
  for mode in $(FLOW_MODES); do for side in setup hold; do \
    $(call handoff_take,$(2)/timing/$$mode/$$corner/$$side.rpt,$(1)/reports/timing/$$mode.$$corner.$$side.rpt) || exit 1; \
  done; done; \
done
for net in VDD VSS; do \
  $(call handoff_take,$(2)/ir/$$net.log,$(1)/reports/ir/$$net.log) || exit 1; \
  $(call handoff_take,$(2)/ir/$$net.voltage.csv,$(1)/reports/ir/$$net.voltage.csv) || exit 1; \
done
for file in $(2)/drc/*.lyrdb; do \
  $(call handoff_take,$$file,$(1)/reports/drc/$$(basename $$file)) || exit 1; \
done
$(call handoff_take,$(2)/lvs/extract.log,$(1)/reports/lvs/extract.log)
$(call handoff_summaries,$(1),$(2),)
python3 scripts/handoff.py netlist --def $(2)/layout/final.def --netlist $(HANDOFF_STAGE)/$(1)/netlist/$(1).v \
  --physical $(HANDOFF_STAGE)/$(1)/netlist/$(1).physical.tsv $(3)
printf '%s\t%s\n' "$(1)/netlist/$(1).physical.tsv" "$(2)/layout/final.def, the instances that $(1).v leaves out" \
  >> $(HANDOFF_WORK)/origins.tsv
endef

# handoff_sdc LEVEL, LEF files, partition views, speed grade (none for the
# release): every mode, then the read of each against the handed-off netlist
sdc_name    = $(1)$(if $(2),_$(2))
sdc_reports = $(1)/reports/$(if $(2),grade_$(2)/)sdc
sdc_clock   = $(if $(1), with clk at $(GRADE_PERIOD_$(1)) ns)

define handoff_sdc
mkdir -p $(HANDOFF_STAGE)/$(1)/sdc $(HANDOFF_STAGE)/$(call sdc_reports,$(1),$(4))
for mode in $(FLOW_MODES); do \
  $(call mode_sdc,$(1),$$mode,$(HANDOFF_WORK)/$(1).def,$(HANDOFF_WORK)/$(1).spef,$(2),$(3),$(HANDOFF_STAGE)/$(1)/sdc/$(call sdc_name,$(1),$(4)).$$mode.sdc,$(if $(4),$(GRADE_PERIOD_$(4)))); \
  mv $(HANDOFF_STAGE)/$(1)/sdc/$(call sdc_name,$(1),$(4)).$$mode.sdc.log $(HANDOFF_WORK)/; \
  printf '%s\t%s\n' "$(1)/sdc/$(call sdc_name,$(1),$(4)).$$mode.sdc" \
    "scripts/mode_sdc.tcl, constraints/$(1).sdc in $$mode$(call sdc_clock,$(4)) on the $(1) layout" \
    >> $(HANDOFF_WORK)/origins.tsv; \
done
status=0; for mode in $(FLOW_MODES); do \
  $(call check_sdc,$(1),$(HANDOFF_STAGE)/$(1)/sdc/$(call sdc_name,$(1),$(4)).$$mode.sdc,$(HANDOFF_STAGE)/$(1)/netlist/$(1).v,$(3)) || status=1; \
done > $(HANDOFF_STAGE)/$(call sdc_reports,$(1),$(4))/read.log 2>&1; \
grep -h '^SDC read\|^  ' $(HANDOFF_STAGE)/$(call sdc_reports,$(1),$(4))/read.log; \
printf '%s\t%s\n' "$(call sdc_reports,$(1),$(4))/read.log" \
  "scripts/check_sdc.tcl on $(1)/sdc$(if $(4),/$(call sdc_name,$(1),$(4)).*.sdc) against $(1)/netlist/$(1).v" \
  >> $(HANDOFF_WORK)/origins.tsv; \
exit $$status
endef

# Origin of the top level's timing views, less the corner
VIEWS_ORIGIN = flow/common/abstract.tcl on the ebro_gdm layout in func mode with the

.PHONY: handoff
handoff: handoff-inputs
	@rm -rf $(HANDOFF_STAGE) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_STAGE) $(HANDOFF_WORK)
	@date +%s > $(HANDOFF_WORK)/start
	@echo "hand-off: copies of the layouts and of the sign-off's files"
	@$(call handoff_take,$(GDM_CORE_FINAL)/gdm_core.gds,gdm_core/gds/gdm_core.gds)
	@$(call handoff_take,$(EBRO_GDM_FINAL)/ebro_gdm.gds,ebro_gdm/gds/ebro_gdm.gds)
	@$(call handoff_take,$(GDM_CORE_VIEWS)/gdm_core.lef,gdm_core/lef/gdm_core.lef)
	@$(call handoff_take,$(GDM_CORE_FINAL)/spares.tsv,gdm_core/spares.tsv)
	@$(call handoff_take,$(EBRO_GDM_FINAL)/spares.tsv,ebro_gdm/spares.tsv)
	@$(call handoff_take,$(MASK_OUT)/changed_masks.txt,$(MASK_TOP)/changed_masks.txt)
	@$(call handoff_take,$(MASK_OUT)/layers.tsv,$(MASK_TOP)/mask_layers.tsv)
	@for corner in $(SDF_CORNERS); do \
	  $(call handoff_take,$(GDM_CORE_FINAL)/gdm_core_$$corner.sdf,gdm_core/sdf/gdm_core_$$corner.sdf) || exit 1; \
	  $(call handoff_take,$(EBRO_GDM_FINAL)/ebro_gdm_$$corner.sdf,ebro_gdm/sdf/ebro_gdm_$$corner.sdf) || exit 1; \
	done
	@for corner in slow typ fast; do \
	  $(call handoff_take,$(GDM_CORE_VIEWS)/gdm_core_$$corner.lib,gdm_core/lib/gdm_core_$$corner.lib) || exit 1; \
	done
	@cp $(GDM_CORE_FINAL)/gdm_core.def $(GDM_CORE_FINAL)/gdm_core.spef $(HANDOFF_WORK)/
	@cp $(EBRO_GDM_FINAL)/ebro_gdm.def $(EBRO_GDM_FINAL)/ebro_gdm.spef $(HANDOFF_WORK)/
	@$(call handoff_level,gdm_core,$(CORE_SIGNOFF),)
	@$(call handoff_level,ebro_gdm,$(TOP_SIGNOFF),--instances $(filter gdm_core=%,$(TOP_MACROS)))
	@$(call handoff_summaries,gdm_core,$(CORE_GRADE_SIGNOFF),$(HANDOFF_GRADE))
	@$(call handoff_summaries,ebro_gdm,$(TOP_GRADE_SIGNOFF),$(HANDOFF_GRADE))
	@for file in $(HANDOFF_FLAT); do \
	  $(call handoff_take,$$file,flat/$$(basename $$file)) || exit 1; \
	done
	@for file in $(HANDOFF_JOINED); do \
	  $(call handoff_take,$$file,joined/$$(basename $$file)) || exit 1; \
	done

	@echo "hand-off: the copies against the files that each sign-off run judged"
	@status=0; \
	python3 scripts/handoff.py verify $(CORE_SIGNOFF)/report.json \
	  $(HANDOFF_STAGE)/gdm_core/gds/gdm_core.gds $(HANDOFF_WORK)/gdm_core.def || status=1; \
	python3 scripts/handoff.py verify $(TOP_SIGNOFF)/report.json \
	  $(HANDOFF_STAGE)/ebro_gdm/gds/ebro_gdm.gds $(HANDOFF_WORK)/ebro_gdm.def $(HANDOFF_STAGE)/gdm_core/gds/gdm_core.gds \
	  $(HANDOFF_STAGE)/gdm_core/lef/gdm_core.lef $(HANDOFF_STAGE)/gdm_core/lib/gdm_core_*.lib || status=1; \
	python3 scripts/handoff.py verify $(CORE_GRADE_SIGNOFF)/report.json \
	  $(HANDOFF_STAGE)/gdm_core/gds/gdm_core.gds $(HANDOFF_WORK)/gdm_core.def || status=1; \
	python3 scripts/handoff.py verify $(TOP_GRADE_SIGNOFF)/report.json \
	  $(HANDOFF_STAGE)/ebro_gdm/gds/ebro_gdm.gds $(HANDOFF_WORK)/ebro_gdm.def $(HANDOFF_STAGE)/gdm_core/gds/gdm_core.gds \
	  $(HANDOFF_STAGE)/gdm_core/lef/gdm_core.lef $(HANDOFF_STAGE)/gdm_core/lib/gdm_core_*.lib || status=1; \
	python3 scripts/handoff.py fresh --than $(CORE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json \
	  --files $(HANDOFF_FLAT) $(HANDOFF_JOINED) $(MASK_OUT)/changed_masks.txt || status=1; \
	exit $$status
	@$(PYTHON_EXE) scripts/handoff.py gds $(HANDOFF_STAGE)/gdm_core/gds/gdm_core.gds --top gdm_core \
	  --instances $(CORE_MACROS)
	@$(PYTHON_EXE) scripts/handoff.py gds $(HANDOFF_STAGE)/ebro_gdm/gds/ebro_gdm.gds --top ebro_gdm \
	  --instances $(TOP_MACROS)

	@echo "hand-off: standalone SDC of every mode, read back against the final netlists"
	@$(call handoff_sdc,gdm_core,$(CORE_LEFS),)
	@$(call handoff_sdc,ebro_gdm,$(call top_lefs,$(HANDOFF_STAGE)/gdm_core/lef/gdm_core.lef),$(HANDOFF_STAGE)/gdm_core/lib)
	@echo "hand-off: the same at the $(HANDOFF_GRADE) MHz grade's period of $(HANDOFF_PERIOD) ns"
	@$(call handoff_sdc,gdm_core,$(CORE_LEFS),,$(HANDOFF_GRADE))
	@$(call handoff_sdc,ebro_gdm,$(call top_lefs,$(HANDOFF_STAGE)/gdm_core/lef/gdm_core.lef),$(HANDOFF_STAGE)/gdm_core/lib,$(HANDOFF_GRADE))

	@echo "hand-off: abstract and timing views of ebro_gdm, one session a corner"
	@. $(call flow_views,ebro_gdm) && LEF_FILES="$(call top_lefs,$(HANDOFF_STAGE)/gdm_core/lef/gdm_core.lef)" \
	  DEF_FILE=$(HANDOFF_WORK)/ebro_gdm.def ODB_FILE=$(HANDOFF_WORK)/ebro_gdm.odb \
	  timeout $(HANDOFF_WALL_S) $(ROUTER) -no_init -threads $(THREADS) -exit $(FLOW_DIR)/common/write_db.tcl > $(HANDOFF_WORK)/write_db.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/write_db.log; echo "hand-off: FAIL, ebro_gdm layout not read"; exit 1; }
	@grep -v '^set_driving_cell' $(HANDOFF_STAGE)/ebro_gdm/sdc/ebro_gdm.func.sdc > $(HANDOFF_WORK)/ebro_gdm_views.sdc
	@mkdir -p $(HANDOFF_WORK)/views
	@. $(call flow_views,ebro_gdm) && for name in $(SIGNOFF_CORNERS); do \
	  corner=$${name%%_*}; \
	  case $$corner in slow) libs="$(call corner_libs,slow)";; typ) libs="$(call corner_libs,typ)";; \
	    fast) libs="$(call corner_libs,fast)";; esac; \
	  CORNER=$$corner LIB_FILES="$$libs $(HANDOFF_STAGE)/gdm_core/lib/gdm_core_$$corner.lib" \
	  ODB_FILE=$(HANDOFF_WORK)/ebro_gdm.odb SPEF_FILE=$(HANDOFF_STAGE)/ebro_gdm/spef/ebro_gdm_$$name.spef \
	  OUTPUT_DIR=$(HANDOFF_WORK)/views VIEWS_SDC=$(HANDOFF_WORK)/ebro_gdm_views.sdc \
	    timeout $(HANDOFF_WALL_S) $(ROUTER) -no_init -threads $(THREADS) -exit $(FLOW_DIR)/common/abstract.tcl \
	    > $(HANDOFF_WORK)/views/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/views/abstract_$$corner.log; echo "hand-off: FAIL, ebro_gdm $$corner views"; exit 1; }; \
	  $(call handoff_put,$(HANDOFF_WORK)/views/ebro_gdm_$$corner.lib,ebro_gdm/lib/ebro_gdm_$$corner.lib,$(VIEWS_ORIGIN) $$name parasitics) \
	    || exit 1; \
	done
	@$(call handoff_put,$(HANDOFF_WORK)/views/ebro_gdm.lef,ebro_gdm/lef/ebro_gdm.lef,flow/common/abstract.tcl on the ebro_gdm layout)

	@python3 scripts/handoff.py manifest $(HANDOFF_STAGE) --origins $(HANDOFF_WORK)/origins.tsv \
	  --run gdm_core=$(CORE_SIGNOFF)/report.json --run ebro_gdm=$(TOP_SIGNOFF)/report.json \
	  --run gdm_core_$(HANDOFF_GRADE)=$(CORE_GRADE_SIGNOFF)/report.json \
	  --run ebro_gdm_$(HANDOFF_GRADE)=$(TOP_GRADE_SIGNOFF)/report.json
	@rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_STAGE) $(HANDOFF_DIR)
	@echo "hand-off: $(HANDOFF_DIR) in $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s"

# ============================================================================
# Failing inputs
# ============================================================================
.PHONY: handoff-cases
handoff-cases:
	$(call expect_failure,sdc-unmatched,not found, \
	  $(call check_sdc,gdm_core,tests/cases/handoff_unmatched.sdc,$(CORE_SIGNOFF)/layout/final.v,))
	$(call expect_failure,sdc-script,script command, \
	  $(call check_sdc,gdm_core,tests/cases/handoff_script.sdc,$(CORE_SIGNOFF)/layout/final.v,))
	$(call expect_failure,handoff-layout,differs from, \
	  python3 scripts/handoff.py verify $(CORE_SIGNOFF)/report.json tests/cases/handoff/gdm_core.def)
	$(call expect_failure,handoff-missing,missing, \
	  $(MAKE) --no-print-directory handoff-inputs JOINED_DIR=$(CASES_DIR)/no-joined-grid)
	$(call expect_failure,handoff-grade-missing,missing .*_90/report.json, \
	  $(MAKE) --no-print-directory handoff-inputs HANDOFF_GRADE=90 GRADE_PERIOD_90=11.111)
	$(call expect_failure,handoff-confirm,differs from, \
	  python3 scripts/handoff.py confirm tests/cases/handoff/altered.manifest.tsv --inputs runs/release-1.2.inputs.tsv)
