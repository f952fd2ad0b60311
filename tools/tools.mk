# ============================================================================
# tools.mk : synthesis, equivalence and early sign-off targets
# ============================================================================

GATESYN        ?= gatesyn
EQCHECK        ?= eqcheck
EQCHECK_WALL_S ?= 3600
SYNTH_WALL_S   ?= 3600

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_HELPERS := /opt/signoff/sdc.tcl
EQCHECK_FILES := $(wildcard tools/eqcheck/*)

# ============================================================================
# Synthesis
# ============================================================================
# run_synthesis LEVEL, RTL files, defines: flat netlist of one level in $(@D)
define run_synthesis
@test -n "$(strip $(2))" || { echo "synthesis of $(1): no RTL files in its design description"; exit 1; }
@test -n "$(GATESYN_VERSION)" || { echo "synthesis of $(1): $(GATESYN) is not installed"; exit 1; }
@mkdir -p $(@D)
@printf '%s\n' $(2) > $(@D)/sources.f
@echo "synthesis of $(1) in $(@D)"
@timeout $(SYNTH_WALL_S) $(GATESYN) $(SYNTH_SCRIPT) $(1) $(@D) $(@D)/sources.f constraints/$(1).sdc $(THREADS) $(3) \
  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
@grep -h "FLOW-040\|netlist check" $(@D)/synth.log
@grep -h "logic_cells" $(@D)/$(1).counts.rpt
endef

# Partition
CORE_SYNTH := build/gdm_core/synth

$(CORE_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$(CORE_RTL) $(CORE_DESIGN) constraints/gdm_core.sdc $(SYNTH_SCRIPT) $(SYNTH_HELPERS),$(GATESYN_VERSION) $(THREADS) $(CORE_RTL) $(CORE_DEFINES))

$(CORE_SYNTH)/gdm_core.v: $(CORE_SYNTH)/inputs.sha256
	$(call run_synthesis,gdm_core,$(CORE_RTL),$(CORE_DEFINES))

# The same file by its absolute path, as the flow names it
$(abspath $(CORE_SYNTH)/gdm_core.v): $(CORE_SYNTH)/gdm_core.v ;

# Top level, with the partition as a macro
TOP_SYNTH := build/ebro_gdm/synth

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_DESIGN) constraints/ebro_gdm.sdc $(SYNTH_SCRIPT) $(SYNTH_HELPERS),$(GATESYN_VERSION) $(THREADS) $(TOP_RTL) $(TOP_DEFINES))

$(TOP_SYNTH)/ebro_gdm.v: $(TOP_SYNTH)/inputs.sha256
	$(call run_synthesis,ebro_gdm,$(TOP_RTL),$(TOP_DEFINES))

$(abspath $(TOP_SYNTH)/ebro_gdm.v): $(TOP_SYNTH)/ebro_gdm.v ;

# Top level's base layers, from the RTL of release 1.1
TOP_BASE_SYNTH := build/ebro_gdm/synth-base

$(TOP_BASE_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$(TOP_BASE_RTL) $(TOP_BASE_DESIGN) constraints/ebro_gdm.sdc $(SYNTH_SCRIPT) $(SYNTH_HELPERS),$(GATESYN_VERSION) $(THREADS) $(TOP_BASE_RTL) $(TOP_DEFINES))

$(TOP_BASE_SYNTH)/ebro_gdm.v: $(TOP_BASE_SYNTH)/inputs.sha256
	$(call run_synthesis,ebro_gdm,$(TOP_BASE_RTL),$(TOP_DEFINES))

$(abspath $(TOP_BASE_SYNTH)/ebro_gdm.v): $(TOP_BASE_SYNTH)/ebro_gdm.v ;

.PHONY: synth-ebro_gdm-base
synth-ebro_gdm-base: $(TOP_BASE_SYNTH)/ebro_gdm.v

# CORDIC iterations of the partition, each in a folder of its own
CORDIC_SWEEP := 10 12 14

build/gdm_core/synth-cordic-%/inputs.sha256: FORCE
	$(call content_stamp,$(CORE_RTL) $(CORE_DESIGN) constraints/gdm_core.sdc $(SYNTH_SCRIPT) $(SYNTH_HELPERS),$(GATESYN_VERSION) $(THREADS) $(CORE_RTL) GDM_CORDIC_ITERATIONS=$*)

build/gdm_core/synth-cordic-%/gdm_core.v: build/gdm_core/synth-cordic-%/inputs.sha256
	$(call run_synthesis,gdm_core,$(CORE_RTL),$(filter-out GDM_CORDIC_ITERATIONS=%,$(CORE_DEFINES)) GDM_CORDIC_ITERATIONS=$*)

.PRECIOUS: build/gdm_core/synth-cordic-%/inputs.sha256 build/gdm_core/synth-cordic-%/gdm_core.v

.PHONY: synth-cordic
synth-cordic: $(foreach count,$(CORDIC_SWEEP),build/gdm_core/synth-cordic-$(count)/gdm_core.v)
	@printf '%-12s %12s %12s %16s\n' iterations logic_cells registers "cell area (um2)"
	@for count in $(CORDIC_SWEEP); do \
	  folder=build/gdm_core/synth-cordic-$$count; \
	  printf '%-12s %12s %12s %16s\n' $$count \
	    $$(awk '$$1 == "logic_cells" {print $$2}' $$folder/gdm_core.counts.rpt) \
	    $$(awk '$$1 == "registers" {print $$2}' $$folder/gdm_core.counts.rpt) \
	    $$(awk '$$1 == "cell_area" {print $$2}' $$folder/gdm_core.counts.rpt); \
	done

# ============================================================================
# Equivalence
# ============================================================================
# The synthesized netlist of each level against its RTL, with the stages of
# its synthesis as hints.
# run_eqcheck LEVEL, netlist, defines, folder
define run_eqcheck
@echo "equivalence of $(2)"
@tools/eqcheck/prove.sh $(1) $(2) build/$(1)/synth/sources.f $(4) \
  $(THREADS) $(EQCHECK_WALL_S) build/$(1)/synth/stages $(3)
endef

build/gdm_core/eqcheck/inputs.sha256: $(CORE_SYNTH)/gdm_core.v FORCE
	$(call content_stamp,$< $(EQCHECK_FILES),$(EQCHECK_VERSION) $(THREADS) $(EQCHECK_WALL_S))

build/gdm_core/eqcheck/passed: build/gdm_core/eqcheck/inputs.sha256
	$(call run_eqcheck,gdm_core,$(CORE_SYNTH)/gdm_core.v,$(CORE_DEFINES),$(@D))
	@touch $@

build/ebro_gdm/eqcheck/inputs.sha256: $(TOP_SYNTH)/ebro_gdm.v FORCE
	$(call content_stamp,$< $(EQCHECK_FILES),$(EQCHECK_VERSION) $(THREADS) $(EQCHECK_WALL_S))

build/ebro_gdm/eqcheck/passed: build/ebro_gdm/eqcheck/inputs.sha256
	$(call run_eqcheck,ebro_gdm,$(TOP_SYNTH)/ebro_gdm.v,$(TOP_DEFINES),$(@D))
	@touch $@

equiv-gdm_core: build/gdm_core/eqcheck/passed
equiv-ebro_gdm: build/ebro_gdm/eqcheck/passed

# Any netlist of a level, such as the last one of the flow:
# make equiv-netlist NETLIST=path [LEVEL=gdm_core]
LEVEL ?= gdm_core

.PHONY: equiv-netlist
equiv-netlist: build/$(LEVEL)/synth/$(LEVEL).v
	@test -f "$(NETLIST)" || { echo "equiv-netlist: give NETLIST=path of a netlist of $(LEVEL)"; exit 1; }
	$(call run_eqcheck,$(LEVEL),$(NETLIST),$(if $(filter gdm_core,$(LEVEL)),$(CORE_DEFINES),$(TOP_DEFINES)),build/$(LEVEL)/eqcheck-netlist)

# ============================================================================
# Early sign-off
# ============================================================================
# Constraints of each level on its placed database, or on its netlist where
# the flow has not placed it. The flow's make include may name a DEF here.
# SPEED_GRADE=125 takes the grade's configurations.
EARLY_gdm_core ?= $(CORE_SYNTH)/gdm_core.v
EARLY_ebro_gdm ?= $(TOP_SYNTH)/ebro_gdm.v

.PHONY: early-gdm_core early-ebro_gdm
early-gdm_core: $(EARLY_gdm_core)
	$(SIGNOFF) run signoff/gdm_core$(GRADE_SUFFIX).toml --early $< --out build/signoff-early-gdm_core$(GRADE_SUFFIX) -j $(THREADS)

early-ebro_gdm: $(EARLY_ebro_gdm)
	$(SIGNOFF) run signoff/ebro_gdm$(GRADE_SUFFIX).toml --early $< --out build/signoff-early-ebro_gdm$(GRADE_SUFFIX) -j $(THREADS)
