# ============================================================================
# checks.mk : the project's own checks beside the sign-off
# ============================================================================

POPPY      ?= poppy
YOSYS      ?= yosys
PYTHON_EXE ?= python3
LAYPNR     ?= $(or $(OPENROAD_EXE),laypnr)

# OpenROAD leaves the partitions' side of every boundary net without
# parasitics under link_design -hier (340 drivers partially annotated), so
# the flat timing runs in laypnr, which joins them. laypnr derates the clock
# path to a port delay's -reference_pin, which the sign-off's timer does
# not, so port paths read worse than in the sign-off (reg_rdata[31] at the
# top level: -1.002 ns against -0.774 ns).
FLAT_TIMER ?= $(LAYPNR)
OWN_WALL_S ?= 1800

# A speed grade reads its own sign-off runs, and the timing runs take its
# period of clk
OWN_DIR      ?= build/own-checks$(GRADE_SUFFIX)
CORE_SIGNOFF ?= build/signoff/gdm_core$(GRADE_SUFFIX)
TOP_SIGNOFF  ?= build/signoff/ebro_gdm$(GRADE_SUFFIX)
OWN_PERIOD   := $(if $(GRADE_PERIOD),CLK_PERIOD_NS=$(GRADE_PERIOD))
TOP_GDS      ?= build/ebro_gdm/final/ebro_gdm.gds

OWN_MODES   ?= func scan_shift scan_capture mbist
OWN_CORNERS ?= slow fast
FLAT_SDC    ?= constraints/ebro_gdm.sdc
CLOCK_SDC   ?= constraints/ebro_gdm.sdc

# The kit's own timing views, as the sign-off reads them; the flow's copies
# of the SRAM views carry a clock lead for the tree builder.
KIT_LIBS       := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib
OWN_SRAMS      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
OWN_LIBS_SLOW  := $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach sram,$(OWN_SRAMS),$(KIT_LIBS)/$(sram)_slow_1p08V_125C.lib)
OWN_LIBS_FAST  := $(KIT_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach sram,$(OWN_SRAMS),$(KIT_LIBS)/$(sram)_fast_1p32V_m55C.lib)
OWN_CELL_LIB   := $(KIT_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib
OWN_SRAM_LIBS  := $(foreach sram,$(OWN_SRAMS),$(KIT_LIBS)/$(sram)_typ_1p20V_25C.lib)

CORE_VIEWS := build/gdm_core/flow/views.sh
TOP_VIEWS  := build/ebro_gdm/flow/views.sh
CORE_CHAIN_REPORT := build/gdm_core/flow/results/ihp-sg13g2/gdm_core/base/scan_chains.txt
TOP_CHAIN_REPORT  := build/ebro_gdm/final/scan_chains.txt

# The mask comparison is one of them where it has a reference of its own:
# a speed grade, a metal-only change, or a GDS that MASK_REFERENCE names
OWN_CHECKS := own-flat-timing own-clock-tree own-clock-rule own-current-density \
              own-joined-grid own-tm2-spacing own-scan-shift own-utilization own-spares \
              $(if $(or $(SPEED_GRADE),$(MASK_REFERENCE),$(filter metal,$(TOP_LAYOUT))),mask-compare)

# ============================================================================
# All checks
# ============================================================================
# Every check runs, and the target fails at the end if one of them failed.
.PHONY: own-checks
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# ============================================================================
# Flat timing
# ============================================================================
# Both levels' final netlists and parasitics, one session for each mode
# and corner, with the libraries of the partition's flow (which has both
# SRAMs).
.PHONY: own-flat-timing
own-flat-timing: $(CORE_VIEWS)
	@mkdir -p $(OWN_DIR)/flat
	@. $(CORE_VIEWS); status=0; \
	SLOW_LIBS="$(OWN_LIBS_SLOW)"; FAST_LIBS="$(OWN_LIBS_FAST)"; \
	for corner in $(OWN_CORNERS); do \
	  libs=$${corner^^}_LIBS; \
	  for mode in $(OWN_MODES); do \
	    log=$(OWN_DIR)/flat/$$mode.$$corner.log; \
	    TOP_SIGNOFF=$(TOP_SIGNOFF) CORE_SIGNOFF=$(CORE_SIGNOFF) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(OWN_PERIOD) \
	    LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" LIB_FILES="$${!libs}" SDC_FILE=$(FLAT_SDC) \
	    REPORT_FILE=$(OWN_DIR)/flat/$$mode.$$corner.rpt \
	      timeout $(OWN_WALL_S) $(FLAT_TIMER) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl \
	      > $$log 2>&1 || status=1; \
	    grep -h '^FLAT\|^FAIL' $$log || { echo "flat timing $$mode $$corner: no result, see $$log"; status=1; }; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; echo "flat timing: PASS"

# ============================================================================
# Clock tree and clock rule
# ============================================================================
.PHONY: own-clock-tree
own-clock-tree: $(CORE_VIEWS)
	@mkdir -p $(OWN_DIR)/clock
	@. $(CORE_VIEWS); status=0; \
	SLOW_LIBS="$(OWN_LIBS_SLOW)"; FAST_LIBS="$(OWN_LIBS_FAST)"; \
	for corner in slow fast; do \
	  libs=$${corner^^}_LIBS; \
	  log=$(OWN_DIR)/clock/tree.$$corner.log; \
	  TOP_SIGNOFF=$(TOP_SIGNOFF) CORE_SIGNOFF=$(CORE_SIGNOFF) FLAT_MODE=func FLAT_CORNER=$$corner $(OWN_PERIOD) \
	  LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" LIB_FILES="$${!libs}" SDC_FILE=$(CLOCK_SDC) \
	  REPORT_FILE=$(OWN_DIR)/clock/tree.$$corner.rpt \
	    timeout $(OWN_WALL_S) $(LAYPNR) -no_init -threads $(THREADS) -exit scripts/clock_report.tcl \
	    > $$log 2>&1 || status=1; \
	  grep -h '^CLOCK\|^  [a-z]\|^PORTS\|^LEAD\|^FAIL\|^clock tree' $$log \
	    || { echo "clock tree $$corner: no result, see $$log"; status=1; }; \
	done; \
	exit $$status

# Width and spacing of every routed segment of the trunk and branches, or
# of the nets in CLOCK_RULE_NETS. The tapers are listed in the log and in
# the table of segments.
CLOCK_RULE_DEF  ?= $(TOP_SIGNOFF)/layout/final.def
CLOCK_RULE_NETS ?=

.PHONY: own-clock-rule
own-clock-rule: $(TOP_VIEWS)
	@mkdir -p $(OWN_DIR)/clock
	@. $(TOP_VIEWS); \
	DEF_FILE=$(CLOCK_RULE_DEF) LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
	CLOCK_RULE_NETS="$(CLOCK_RULE_NETS)" REPORT_FILE=$(OWN_DIR)/clock/rule.segments.tsv \
	  timeout $(OWN_WALL_S) $(LAYPNR) -no_init -exit scripts/clock_rule.tcl \
	  > $(OWN_DIR)/clock/rule.log 2>&1; status=$$?; \
	grep -v '^\[INFO\|^read \|^generated-by\|^TAPER' $(OWN_DIR)/clock/rule.log; \
	grep -q '^clock rule: PASS' $(OWN_DIR)/clock/rule.log || status=1; \
	exit $$status

# The top level's own tree root, which the tree builder routes at the
# default width. This target must fail.
.PHONY: own-clock-rule-bad
own-clock-rule-bad:
	@$(MAKE) --no-print-directory own-clock-rule OWN_DIR=$(CASES_DIR)/clock-rule-bad \
	  CLOCK_RULE_NETS="clock_tree_root_out rst_n"

# ============================================================================
# Utilization and channels
# ============================================================================
# The partition's cell area over its free rows, 52% within the 2 points of
# the floorplan's band at the end of the flow, and the channels between the
# top level's partitions
UTIL_CORE_DEF      ?= $(CORE_SIGNOFF)/layout/final.def
UTIL_TOP_DEF       ?= $(TOP_SIGNOFF)/layout/final.def
UTILIZATION_TARGET ?= 52
UTILIZATION_BAND   ?= 2
CHANNEL_LIMIT      ?= 25
UTIL_CASE_DEF      := tests/cases/utilization_case.def

.PHONY: own-utilization
own-utilization: $(CORE_VIEWS) $(TOP_VIEWS)
	@mkdir -p $(OWN_DIR)/utilization
	@status=0; \
	. $(CORE_VIEWS); \
	DEF_FILE=$(UTIL_CORE_DEF) LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
	UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_BAND=$(UTILIZATION_BAND) CHANNEL_LIMIT= \
	  timeout $(OWN_WALL_S) $(LAYPNR) -no_init -exit scripts/utilization.tcl \
	  > $(OWN_DIR)/utilization/gdm_core.log 2>&1 || status=1; \
	. $(TOP_VIEWS); \
	DEF_FILE=$(UTIL_TOP_DEF) LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
	CHANNEL_LIMIT=$(CHANNEL_LIMIT) PARTITION=gdm_core UTILIZATION_TARGET= \
	  timeout $(OWN_WALL_S) $(LAYPNR) -no_init -exit scripts/utilization.tcl \
	  > $(OWN_DIR)/utilization/ebro_gdm.log 2>&1 || status=1; \
	for level in gdm_core ebro_gdm; do \
	  log=$(OWN_DIR)/utilization/$$level.log; \
	  grep -v '^\[INFO\|^read \|^generated-by' $$log; \
	  grep -q ': PASS$$' $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "utilization and channels: FAIL"; exit 1; fi; echo "utilization and channels: PASS"

# A crowded row and four stand-in partitions 40 um apart. This target must
# fail.
.PHONY: own-utilization-bad
own-utilization-bad: $(TOP_VIEWS)
	@mkdir -p $(CASES_DIR)/utilization
	@. $(TOP_VIEWS); \
	DEF_FILE=$(UTIL_CASE_DEF) LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
	UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_BAND=$(UTILIZATION_BAND) \
	CHANNEL_LIMIT=$(CHANNEL_LIMIT) PARTITION=RM_IHPSG13_1P_256x64_c2_bm_bist \
	  timeout $(OWN_WALL_S) $(LAYPNR) -no_init -exit scripts/utilization.tcl \
	  > $(CASES_DIR)/utilization/case.log 2>&1; status=$$?; \
	grep -v '^\[INFO\|^read \|^generated-by' $(CASES_DIR)/utilization/case.log; \
	grep -q ': PASS$$' $(CASES_DIR)/utilization/case.log || status=1; \
	exit $$status

# ============================================================================
# Spare cells
# ============================================================================
# Amount and spread of the spare clusters on the layouts that sign-off read:
# every logic cell of the partition, and of the top level's spine, within
# SPARE_DISTANCE of a cluster, none under an SRAM or its halo
SPARE_DISTANCE ?= 100
SPARE_CORE_DEF ?= $(CORE_SIGNOFF)/layout/final.def
SPARE_TOP_DEF  ?= $(TOP_SIGNOFF)/layout/final.def

.PHONY: own-spares
own-spares: $(CORE_VIEWS) $(TOP_VIEWS)
	@mkdir -p $(OWN_DIR)/spares
	@status=0; \
	. $(CORE_VIEWS); \
	python3 scripts/spares.py check $(SPARE_CORE_DEF) --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	  --max-distance $(SPARE_DISTANCE) > $(OWN_DIR)/spares/gdm_core.log 2>&1 || status=1; \
	. $(TOP_VIEWS); \
	python3 scripts/spares.py check $(SPARE_TOP_DEF) --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	  --max-distance $(SPARE_DISTANCE) --spine-of gdm_core > $(OWN_DIR)/spares/ebro_gdm.log 2>&1 || status=1; \
	for level in gdm_core ebro_gdm; do sed "s/^/$$level: /" $(OWN_DIR)/spares/$$level.log; done; \
	if [ $$status -ne 0 ]; then echo "spare cells: FAIL"; exit 1; fi; echo "spare cells: PASS"

# ============================================================================
# Cell counts
# ============================================================================
# A report, not a check: placed cells of each level by kind against the
# synthesized netlist, and the whole design's total
CELLS_CORE_ODB     ?= $(GDM_CORE_RESULTS)/6_final.odb
CELLS_TOP_ODB      ?= $(EBRO_GDM_FINAL_ODB)
CELLS_CORE_NETLIST ?= $(CORE_SYNTH)/gdm_core.v
CELLS_TOP_NETLIST  ?= $(TOP_SYNTH)/ebro_gdm.v

.PHONY: cell-counts
cell-counts:
	@mkdir -p $(OWN_DIR)/cells
	@ODB_FILE=$(CELLS_CORE_ODB) NETLIST_FILE=$(CELLS_CORE_NETLIST) \
	REPORT_FILE=$(OWN_DIR)/cells/gdm_core.rpt \
	  timeout $(OWN_WALL_S) $(LAYPNR) -no_init -exit scripts/cell_counts.tcl \
	  > $(OWN_DIR)/cells/gdm_core.log 2>&1 \
	  || { grep -h 'FAIL\|rror' $(OWN_DIR)/cells/gdm_core.log; exit 1; }
	@ODB_FILE=$(CELLS_TOP_ODB) NETLIST_FILE=$(CELLS_TOP_NETLIST) \
	REPORT_FILE=$(OWN_DIR)/cells/ebro_gdm.rpt PARTITION_REPORT=$(OWN_DIR)/cells/gdm_core.rpt \
	  timeout $(OWN_WALL_S) $(LAYPNR) -no_init -exit scripts/cell_counts.tcl \
	  > $(OWN_DIR)/cells/ebro_gdm.log 2>&1 \
	  || { grep -h 'FAIL\|rror' $(OWN_DIR)/cells/ebro_gdm.log; exit 1; }
	@for level in gdm_core ebro_gdm; do sed '/^placed cells by kind/,$$d' $(OWN_DIR)/cells/$$level.rpt; done
	@grep -h '^cell counts' $(OWN_DIR)/cells/*.log || true
	@echo "cell counts in $(OWN_DIR)/cells"

# ============================================================================
# Current density
# ============================================================================
# The supply shapes of each level's final layout, then the currents of the
# sign-off's static analysis of each supply net
# own_current_density LEVEL, sign-off folder, views
define own_current_density
@mkdir -p $(OWN_DIR)/current
@. $(3); \
DEF_FILE=$(2)/layout/final.def LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
SHAPES_FILE=$(OWN_DIR)/current/$(1).shapes.tsv \
  timeout $(OWN_WALL_S) $(LAYPNR) -no_init -exit scripts/supply_shapes.tcl \
  > $(OWN_DIR)/current/$(1).shapes.log 2>&1 \
  || { grep -h 'FAIL\|rror' $(OWN_DIR)/current/$(1).shapes.log; echo "current density $(1): FAIL"; exit 1; }; \
grep -h '^supply shapes' $(OWN_DIR)/current/$(1).shapes.log; \
timeout $(OWN_WALL_S) python3 scripts/current_density.py --lef $$TECH_LEF \
  --shapes $(OWN_DIR)/current/$(1).shapes.tsv --level $(1) $(2)/ir
endef

.PHONY: own-current-density
own-current-density: $(CORE_VIEWS) $(TOP_VIEWS)
	@status=0; \
	$(MAKE) --no-print-directory own-current-density-gdm_core || status=1; \
	$(MAKE) --no-print-directory own-current-density-ebro_gdm || status=1; \
	exit $$status

.PHONY: own-current-density-gdm_core own-current-density-ebro_gdm
own-current-density-gdm_core: $(CORE_VIEWS)
	$(call own_current_density,gdm_core,$(CORE_SIGNOFF),$(CORE_VIEWS))

own-current-density-ebro_gdm: $(TOP_VIEWS)
	$(call own_current_density,ebro_gdm,$(TOP_SIGNOFF),$(TOP_VIEWS))

# ============================================================================
# Joined supply grid
# ============================================================================
# Both levels' supply networks solved as one, fed at the ten taps, with the
# sign-off's power runs. The layouts default to those that the power runs
# were made on; the flow's DEF or database can stand in for either.
JOINED_DIR         ?= $(OWN_DIR)/joined
JOINED_TOP_LAYOUT  ?= $(TOP_SIGNOFF)/layout/final.def
JOINED_CORE_LAYOUT ?= $(CORE_SIGNOFF)/layout/final.def
JOINED_TOP_POWER   ?= $(TOP_SIGNOFF)/power/instances.tsv
JOINED_CORE_POWER  ?= $(CORE_SIGNOFF)/power/instances.tsv
JOINED_CONFIG      ?= signoff/ebro_gdm$(GRADE_SUFFIX).toml
JOINED_SCALE       ?= 1
JOINED_CUT         ?=
JOINED_SLOW_SCALE  ?= 1

# One SRAM under BIST draws its slow-corner access energy (71.4 pJ for a
# 512x64, 58.3 pJ for a 256x64) in every cycle at 1.08 V, so its current
# follows the grade's clock
JOINED_BIST_MA_125 := RM_IHPSG13_1P_512x64_c2_bm_bist=8.26,RM_IHPSG13_1P_256x64_c2_bm_bist=6.75

# The sign-off's power runs are at the typical corner, and make power-slow
# gives each level's run at the slow corner. Both cases take the larger of
# each instance's two currents.
JOINED_SLOW_TOP_POWER  ?= $(POWER_SLOW_TOP)/power/instances.tsv
JOINED_SLOW_CORE_POWER ?= $(POWER_SLOW_CORE)/power/instances.tsv

# joined_network LEVEL, layout, views
define joined_network
@mkdir -p $(JOINED_DIR)
@. $(3); \
LAYOUT_FILE=$(2) LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" NETWORK_FILE=$(JOINED_DIR)/$(1).network.tsv \
  timeout $(OWN_WALL_S) $(LAYPNR) -no_init -exit scripts/supply_network.tcl \
  > $(JOINED_DIR)/$(1).network.log 2>&1 && grep -h '^supply network' $(JOINED_DIR)/$(1).network.log \
  || { grep -h 'FAIL\|rror' $(JOINED_DIR)/$(1).network.log; echo "joined supply grid: FAIL, no network of $(1)"; exit 1; }
endef

.PHONY: own-joined-grid
own-joined-grid: $(CORE_VIEWS) $(TOP_VIEWS)
	@python3 -c 'import scipy.sparse' 2>/dev/null \
	  || { echo "joined supply grid: FAIL, scipy is not installed (python3 -m pip install scipy)"; exit 1; }
	$(call joined_network,gdm_core,$(JOINED_CORE_LAYOUT),$(CORE_VIEWS))
	$(call joined_network,ebro_gdm,$(JOINED_TOP_LAYOUT),$(TOP_VIEWS))
	@. $(TOP_VIEWS); \
	OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) \
	  timeout $(OWN_WALL_S) python3 scripts/joined_grid.py --lef $$TECH_LEF --config $(JOINED_CONFIG) \
	  --top-network $(JOINED_DIR)/ebro_gdm.network.tsv --core-network $(JOINED_DIR)/gdm_core.network.tsv \
	  --top-power $(JOINED_TOP_POWER) --core-power $(JOINED_CORE_POWER) \
	  --top-ir $(TOP_SIGNOFF)/ir --core-ir $(CORE_SIGNOFF)/ir \
	  --scale $(JOINED_SCALE) $(if $(JOINED_CUT),--cut $(JOINED_CUT)) --compare --bist \
	  $(if $(SPEED_GRADE),--bist-ma $(JOINED_BIST_MA$(GRADE_SUFFIX))) \
	  --slow-scale $(JOINED_SLOW_SCALE) \
	  $(if $(JOINED_SLOW_TOP_POWER),--slow-top-power $(JOINED_SLOW_TOP_POWER) --slow-core-power $(JOINED_SLOW_CORE_POWER)) \
	  --items $(JOINED_DIR) --report $(JOINED_DIR)/joined_grid.rpt

# The partition u_core1 fed on VSS through its easternmost strap alone
.PHONY: own-joined-grid-bad
own-joined-grid-bad:
	$(MAKE) --no-print-directory own-joined-grid JOINED_DIR=$(CASES_DIR)/joined-grid \
	  JOINED_CUT=tests/cases/joined_grid/crossings_cut.txt

# Every resistance of the slow case half as high again, which the typical
# case does not see
.PHONY: own-joined-grid-slow-bad
own-joined-grid-slow-bad:
	$(MAKE) --no-print-directory own-joined-grid JOINED_DIR=$(CASES_DIR)/joined-grid-slow JOINED_SLOW_SCALE=1.5

# ============================================================================
# TopMetal2 spacing
# ============================================================================
# Only the top level draws TopMetal2.
.PHONY: own-tm2-spacing
own-tm2-spacing:
	@test -f $(TOP_GDS) || { echo "TopMetal2 spacing: FAIL, no $(TOP_GDS)"; exit 1; }
	timeout $(OWN_WALL_S) $(PYTHON_EXE) scripts/tm2_spacing.py --top ebro_gdm $(TOP_GDS)

# ============================================================================
# Scan shift simulation
# ============================================================================
# Two-state models of the cells from their Liberty functions, with the
# clock gate's model written by hand and the SRAMs as port stubs, since
# the chains pass no macro.
SCAN_CORE_NETLIST ?= $(CORE_SIGNOFF)/layout/final.v
SCAN_TOP_NETLIST  ?= $(TOP_SIGNOFF)/layout/final.v
SCAN_BENCH        := tb/gdm_scan_shift_tb.sv
SCAN_GATE_MODEL   := tb/sg13g2_slgcp_1_model.v

$(OWN_DIR)/scan/cells.v: $(OWN_CELL_LIB) $(OWN_SRAM_LIBS)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(OWN_CELL_LIB); write_verilog -noattr $@.part; \
	  design -reset; read_liberty -lib $(OWN_SRAM_LIBS); write_verilog -noattr -blackboxes $(@D)/srams.v" \
	  > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }
	mv $@.part $@

# run_scan_shift NAME, top module, netlists, flow report, defines
define run_scan_shift
@mkdir -p $(OWN_DIR)/scan/$(1)
@for netlist in $(3); do test -f $$netlist || { echo "scan shift $(1): FAIL, no $$netlist"; exit 1; }; done
@python3 scripts/scan_chains.py --top $(2) $(addprefix --flow-report ,$(4)) \
  --plusargs $(OWN_DIR)/scan/$(1)/chains.plusargs $(3) || { echo "scan shift $(1): FAIL"; exit 1; }
@timeout $(OWN_WALL_S) $(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style $(5) \
  --top-module gdm_scan_shift_tb -j $(THREADS) --Mdir $(OWN_DIR)/scan/$(1)/obj \
  $(OWN_DIR)/scan/cells.v $(OWN_DIR)/scan/srams.v $(SCAN_GATE_MODEL) $(3) $(SCAN_BENCH) \
  > $(OWN_DIR)/scan/$(1)/build.log 2>&1 \
  || { tail -20 $(OWN_DIR)/scan/$(1)/build.log; echo "scan shift $(1): FAIL"; exit 1; }
@timeout $(OWN_WALL_S) $(OWN_DIR)/scan/$(1)/obj/Vgdm_scan_shift_tb $$(cat $(OWN_DIR)/scan/$(1)/chains.plusargs) \
  > $(OWN_DIR)/scan/$(1)/sim.log 2>&1; status=$$?; \
  grep -h '^chain\|scan shift\|Fatal' $(OWN_DIR)/scan/$(1)/sim.log; \
  if [ $$status -ne 0 ] || ! grep -q 'scan shift passed' $(OWN_DIR)/scan/$(1)/sim.log; then \
    echo "scan shift $(1): FAIL"; exit 1; fi
endef

.PHONY: own-scan-shift own-scan-shift-gdm_core own-scan-shift-ebro_gdm
own-scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory own-scan-shift-gdm_core || status=1; \
	$(MAKE) --no-print-directory own-scan-shift-ebro_gdm || status=1; \
	exit $$status

own-scan-shift-gdm_core: $(OWN_DIR)/scan/cells.v
	$(call run_scan_shift,gdm_core,gdm_core,$(SCAN_CORE_NETLIST),$(CORE_CHAIN_REPORT),-DGDM_SCAN_PARTITION)

own-scan-shift-ebro_gdm: $(OWN_DIR)/scan/cells.v
	$(call run_scan_shift,ebro_gdm,ebro_gdm,$(SCAN_CORE_NETLIST) $(SCAN_TOP_NETLIST),$(TOP_CHAIN_REPORT),)

# ============================================================================
# Failing inputs
# ============================================================================
# Each check on an input that it must reject, and for the reason given by
# the pattern. A case that passes, or fails for another reason, fails here.
CASES_DIR := $(OWN_DIR)/cases

# expect_failure NAME, pattern, command
define expect_failure
@mkdir -p $(CASES_DIR)
@( $(3) ) > $(CASES_DIR)/$(1).log 2>&1; status=$$?; \
grep -h -m 3 -e '$(2)' $(CASES_DIR)/$(1).log; \
if [ $$status -eq 0 ] || ! grep -q -e '$(2)' $(CASES_DIR)/$(1).log; then \
  echo "case $(1): did not fail as expected, see $(CASES_DIR)/$(1).log"; exit 1; fi; \
echo "case $(1): failed as expected"
endef

.PHONY: own-checks-cases
own-checks-cases: $(CORE_VIEWS) $(TOP_VIEWS)
	$(call expect_failure,flat-timing,FAIL setup slack, \
	  $(MAKE) --no-print-directory own-flat-timing OWN_DIR=$(CASES_DIR)/flat-timing \
	  FLAT_SDC=tests/cases/ebro_gdm_no_margin.sdc OWN_MODES=func OWN_CORNERS=slow)
	$(call expect_failure,clock-tree,FAIL insertion delay, \
	  $(MAKE) --no-print-directory own-clock-tree OWN_DIR=$(CASES_DIR)/clock-tree \
	  CLOCK_SDC=tests/cases/ebro_gdm_late_clock.sdc)
	@mkdir -p $(CASES_DIR)
	sed 's/+ NONDEFAULTRULE [^ ;]*//' $(TOP_SIGNOFF)/layout/final.def > $(CASES_DIR)/no_rule.def
	$(call expect_failure,clock-rule,width 0.200 below 0.400, \
	  $(MAKE) --no-print-directory own-clock-rule OWN_DIR=$(CASES_DIR)/clock-rule \
	  CLOCK_RULE_DEF=$(CASES_DIR)/no_rule.def)
	$(call expect_failure,clock-rule-bad,width 0.200 below 0.400, \
	  $(MAKE) --no-print-directory own-clock-rule-bad)
	$(call expect_failure,utilization,FAIL utilization\|FAIL channel, \
	  $(MAKE) --no-print-directory own-utilization-bad)
	$(call expect_failure,spares-distance,FAIL distance, \
	  $(MAKE) --no-print-directory own-spares OWN_DIR=$(CASES_DIR)/spares SPARE_DISTANCE=40)
	grep -v '^ *- spare_c\([1-9][0-9]\|0[4-9]\)_' $(CORE_SIGNOFF)/layout/final.def > $(CASES_DIR)/few_spares.def
	$(call expect_failure,spares-amount,fewer than, \
	  $(MAKE) --no-print-directory own-spares OWN_DIR=$(CASES_DIR)/spares-amount \
	  SPARE_CORE_DEF=$(CASES_DIR)/few_spares.def SPARE_DISTANCE=1000)
	$(call expect_failure,spares-flops,46 flip-flops. fewer than 50 and 47, \
	  . $(TOP_VIEWS) && python3 scripts/spares.py check $(SPARE_TOP_DEF) \
	  --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --spine-of gdm_core --min-flops 47)
	$(call expect_failure,current-over,items over, \
	  . $(CORE_VIEWS) && python3 scripts/current_density.py --lef $$TECH_LEF \
	  --shapes tests/cases/current_density/shapes.tsv --level case tests/cases/current_density/over)
	$(call expect_failure,current-unreadable,cannot read, \
	  . $(CORE_VIEWS) && python3 scripts/current_density.py --lef $$TECH_LEF \
	  --shapes tests/cases/current_density/shapes.tsv --level case tests/cases/current_density/unreadable)
	$(call expect_failure,joined-grid-cut,FAIL VSS: static drop, \
	  $(MAKE) --no-print-directory own-joined-grid-bad)
	$(call expect_failure,joined-grid-slow,typical PASS. slow FAIL, \
	  $(MAKE) --no-print-directory own-joined-grid-slow-bad)
	$(call expect_failure,joined-grid-unreadable,cannot read, \
	  . $(TOP_VIEWS) && python3 scripts/joined_grid.py --lef $$TECH_LEF --config $(JOINED_CONFIG) \
	  --top-network tests/cases/joined_grid/unreadable.tsv --core-network tests/cases/joined_grid/unreadable.tsv \
	  --top-power $(JOINED_TOP_POWER) --core-power $(JOINED_CORE_POWER) \
	  --top-ir $(TOP_SIGNOFF)/ir --core-ir $(CORE_SIGNOFF)/ir)
	$(PYTHON_EXE) tests/cases/tm2_spacing_case.py $(CASES_DIR)/tm2_spacing.gds
	$(call expect_failure,tm2-spacing,violation at, \
	  $(PYTHON_EXE) scripts/tm2_spacing.py $(CASES_DIR)/tm2_spacing.gds)
	python3 tests/cases/scan_enable_cut.py $(SCAN_CORE_NETLIST) $(CASES_DIR)/scan_enable_cut.v 500
	$(call expect_failure,scan-shift,scan shift failed, \
	  $(MAKE) --no-print-directory own-scan-shift-gdm_core OWN_DIR=$(CASES_DIR)/scan-shift \
	  SCAN_CORE_NETLIST=$(CASES_DIR)/scan_enable_cut.v)
	python3 tests/cases/spare_scan_case.py $(SCAN_TOP_NETLIST) $(CASES_DIR)/spare_off_chain.v \
	  cut spare_c08_dff
	$(call expect_failure,scan-spare-used,used spare flip-flops off every chain. such as spare_c08_dff, \
	  $(MAKE) --no-print-directory own-scan-shift-ebro_gdm OWN_DIR=$(CASES_DIR)/scan-spare-used \
	  SCAN_TOP_NETLIST=$(CASES_DIR)/spare_off_chain.v TOP_CHAIN_REPORT=)
	python3 tests/cases/spare_scan_case.py $(SCAN_TOP_NETLIST) $(CASES_DIR)/spare_on_chain.v \
	  insert spare_c30_dff 'u_regs.framing[1]$$_DFF_PP0_'
	$(call expect_failure,scan-spare-free,free spare flip-flops on a chain. such as spare_c30_dff, \
	  $(MAKE) --no-print-directory own-scan-shift-ebro_gdm OWN_DIR=$(CASES_DIR)/scan-spare-free \
	  SCAN_TOP_NETLIST=$(CASES_DIR)/spare_on_chain.v TOP_CHAIN_REPORT=)
