# ============================================================================
# sim.mk : four-state simulations of the RTL and final netlists
# ============================================================================

POPPY ?= poppy

XCHECK_DIR   := build/xcheck
XCHECK_BENCH := tb/gdm_reset_xcheck_tb.sv
XCHECK_LIBS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_CELLS := $(XCHECK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(XCHECK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XCHECK_SRAMS := $(addprefix $(XCHECK_LIBS)/sg13g2_sram/verilog/, \
                  RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  RM_IHPSG13_1P_512x64_c2_bm_bist.v)

# Registers start unknown and the kit's cell and SRAM models are used as
# they are. XCHECK_ARGS=+skip_reset leaves both resets high, which must fail.
.PHONY: xcheck
xcheck:
	@test -n "$(TOP_RTL)" || { echo "reset simulation: no RTL files in design.json"; exit 1; }
	@command -v $(POPPY) > /dev/null || { echo "reset simulation: $(POPPY) is not installed"; exit 1; }
	@ls $(XCHECK_CELLS) $(XCHECK_SRAMS) > /dev/null || { echo "reset simulation: kit models missing"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(TOP_RTL) > $(XCHECK_DIR)/files.f
	@echo "reset simulation in $(XCHECK_DIR)"
	@timeout 600 $(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps $(addprefix -D,$(TOP_DEFINES)) \
	  --threads $(THREADS) --cache $(XCHECK_DIR)/cache --top gdm_reset_xcheck_tb \
	  $(XCHECK_CELLS) $(XCHECK_SRAMS) -f $(XCHECK_DIR)/files.f $(XCHECK_BENCH) $(XCHECK_ARGS) \
	  > $(XCHECK_DIR)/sim.log 2>&1 || { tail -20 $(XCHECK_DIR)/sim.log; exit 1; }
	@grep -h "reset check passed" $(XCHECK_DIR)/sim.log

# ============================================================================
# Test proofs on the final netlists
# ============================================================================
# Both levels' final netlists, with the kit's cell and SRAM models in four
# states and without timing. The partition's netlist gives the module of
# the four instances. A speed grade writes into folders of its own. Its
# untimed runs do not depend on the period of clk and run as they are.
PROOF_DIR          ?= build/proofs$(GRADE_SUFFIX)
PROOF_CORE_NETLIST ?= $(or $(GDM_CORE_FINAL),build/gdm_core/final)/gdm_core.v
PROOF_TOP_NETLIST  ?= $(or $(EBRO_GDM_FINAL),build/ebro_gdm/final)/ebro_gdm.v
PROOF_NETLISTS     := $(PROOF_CORE_NETLIST) $(PROOF_TOP_NETLIST)
PROOF_CELLS        ?= $(XCHECK_CELLS)
PROOF_SRAMS        ?= $(XCHECK_SRAMS)
PROOF_WALL_S       ?= 1800

BIST_TOP   := tb/gdm_bist_netlist_tb.sv
BIST_BENCH := tb/gdm_bist_record_pkg.sv tb/gdm_bist_monitor.sv $(BIST_TOP)
BIST_ARGS  ?=
SCAN_ARGS  ?=

# run_proof NAME, bench top, files, plusargs, line that a pass prints,
# corner. Without a corner the run has no timing. With one, that corner's
# delay files of both levels are annotated and the timing checks act, as
# the section on timed runs below gives.
define run_proof
@mkdir -p $(PROOF_DIR)/$(1)
@for file in $(PROOF_NETLISTS) $(PROOF_CELLS) $(PROOF_SRAMS) $(if $(6),$(call timed_files,$(6))); do \
  test -f $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done
@md5sum $(PROOF_NETLISTS) $(if $(6),$(call timed_sources,$(6))) > $(PROOF_DIR)/$(1)/netlists.md5
@start=$$(date +%s.%N); \
timeout $(PROOF_WALL_S) $(POPPY) sim $(if $(6),$(call timed_options,$(2),$(6),$(PROOF_DIR)/$(1)),-DFUNCTIONAL -nospecify) \
  --timescale 1ns/1ps --threads $(THREADS) --cache $(PROOF_DIR)/cache/$(2)$(if $(6),-timed) --top $(2) \
  $(PROOF_CELLS) $(PROOF_SRAMS) $(3) $(4) > $(PROOF_DIR)/$(1)/sim.log 2>&1; status=$$?; \
seconds=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}"); \
cycles=$$(sed -n 's/^clock cycles \([0-9]*\)$$/\1/p' $(PROOF_DIR)/$(1)/sim.log | tail -1); \
{ echo "run time $$seconds s, exit $$status"; echo "corner $(or $(6),none (no timing))"; \
  echo "clk cycles $${cycles:-not reported}"; } >> $(PROOF_DIR)/$(1)/sim.log; \
verdict=0; \
if [ $$status -ne 0 ] || [ -z "$$cycles" ] || ! grep -q '$(5)' $(PROOF_DIR)/$(1)/sim.log; then verdict=1; fi; \
$(if $(6),$(call timed_verdict,$(PROOF_DIR)/$(1)) || verdict=1;) \
if [ $$verdict -ne 0 ]; then \
  grep -h 'FAIL\|FATAL\|ERROR\|rror:\|unknown\| failed' $(PROOF_DIR)/$(1)/sim.log | head -20; \
  echo "$(1): FAIL after $$seconds s$(if $(6), at the $(6) corner), see $(PROOF_DIR)/$(1)/sim.log"; exit 1; fi; \
echo "$(1): PASS in $$seconds s$(if $(6), at the $(6) corner) over $$cycles clk cycles"
endef

.PHONY: test-proofs proof-bist proof-bist-short proof-bist-full proof-bist-faults proof-bist-array \
        proof-scan proof-scan-gdm_core proof-scan-ebro_gdm proof-xcheck proof-cases

# Every proof runs, and the target fails at the end if one of them failed.
# With a speed grade's clk period the timed runs are repeated at the
# reg_clk offsets given below.
test-proofs:
	@failed=""; \
	for proof in proof-bist proof-bist-faults proof-bist-array proof-scan proof-xcheck proof-timed \
	             $(if $(TIMED_CLK_PERIOD),proof-timed-offsets); do \
	  $(MAKE) --no-print-directory $$proof || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "test proofs failed:$$failed"; exit 1; fi; \
	echo "test proofs passed"

# ============================================================================
# Memory BIST
# ============================================================================
# The short setting is started through the register port, the full one by
# mbist_mode held high through the release of rst_n.
proof-bist:
	@status=0; \
	$(MAKE) --no-print-directory proof-bist-short || status=1; \
	$(MAKE) --no-print-directory proof-bist-full || status=1; \
	exit $$status

proof-bist-short proof-bist-full: proof-bist-%:
	$(call run_proof,bist-$*,gdm_bist_netlist_tb,$(PROOF_NETLISTS) $(BIST_BENCH),$(if $(filter full,$*),+full) $(BIST_ARGS),BIST check passed)
	@grep -h '^engine\|^core[0-3]  \|^frames  \|^BIST .* setting:' $(PROOF_DIR)/bist-$*/sim.log

# A stuck bit on the read data of each macro in turn, which BIST must
# report in that macro's BIST_FAIL bit alone
BIST_FAULT_MACROS ?= 0 1 2 3 4 5 6 7 8 9 10 11 12 13

proof-bist-faults:
	@status=0; \
	for macro in $(BIST_FAULT_MACROS); do \
	  mask=$$(printf '%04x' $$((1 << macro))); \
	  $(MAKE) --no-print-directory proof-bist-short PROOF_DIR=$(PROOF_DIR)/faults/$$macro \
	    BIST_ARGS="+stuck_macro=$$macro +stuck_bit=$$((macro * 4 + 1)) +stuck_value=$$((macro % 2)) +expect_fail=$$mask" \
	    > $(PROOF_DIR)/faults.$$macro.log 2>&1 || status=1; \
	  grep -h '^BIST .* setting:\|: PASS in\|: FAIL' $(PROOF_DIR)/faults.$$macro.log; \
	done; \
	exit $$status

# Faults inside the arrays, with the testbench's SRAM models in place of
# the kit's: each macro type clean, with a stuck cell in the short setting
# and with a coupling fault in the full one. An entry gives the BIST_FAIL
# bit (none for a clean run), the setting and the fault.
FAULT_SRAMS := tb/gdm_sram_model.sv tb/gdm_sram_512x64_model.sv tb/gdm_sram_256x64_model.sv

BIST_ARRAY_FAULTS ?= \
  none:short:clean \
  none:full:clean \
  0:short:u_core0.u_ref0.u_macro:stuck:17:5:1 \
  5:short:u_core1.u_hist.u_macro:stuck:200:63:0 \
  13:short:u_frame1.u_macro:stuck:255:0:1 \
  7:full:u_core2.u_ref1.u_macro:coupling:40:3:rise:300:3:1 \
  11:full:u_core3.u_hist.u_macro:coupling:250:33:fall:3:34:1 \
  12:full:u_frame0.u_macro:coupling:200:10:fall:20:11:0

proof-bist-array:
	@status=0; \
	for entry in $(BIST_ARRAY_FAULTS); do \
	  macro=$${entry%%:*}; rest=$${entry#*:}; setting=$${rest%%:*}; fault=$${rest#*:}; \
	  if [ $$macro = none ]; then mask=0000; fault_arg=""; \
	  else mask=$$(printf '%04x' $$((1 << macro))); fault_arg="+sram_fault0=$$fault"; fi; \
	  log=$(PROOF_DIR)/array.$$macro-$$setting.log; \
	  $(MAKE) --no-print-directory proof-bist-$$setting PROOF_DIR=$(PROOF_DIR)/array/$$macro-$$setting \
	    PROOF_SRAMS="$(FAULT_SRAMS)" BIST_ARGS="$$fault_arg +expect_fail=$$mask" > $$log 2>&1 || status=1; \
	  echo "$$setting $$fault: $$(grep -h '^BIST .* setting:' $$log | sed 's/.*, //'), $$(grep -h ': PASS in\|: FAIL' $$log)"; \
	done; \
	exit $$status

# ============================================================================
# Scan shift
# ============================================================================
# The chains are traced through the netlists and held to the flow's
# reports, then a pattern is shifted through each chain from unknown flops.
# run_proof_scan NAME, top module, netlists, flow report, defines, corner
define run_proof_scan
@mkdir -p $(PROOF_DIR)/scan-$(1)
@python3 scripts/scan_chains.py --top $(2) $(addprefix --flow-report ,$(4)) \
  --plusargs $(PROOF_DIR)/scan-$(1)/chains.plusargs $(3) | tee $(PROOF_DIR)/scan-$(1)/chains.log; \
  test $${PIPESTATUS[0]} -eq 0 || { echo "scan-$(1): FAIL"; exit 1; }
$(call run_proof,scan-$(1),gdm_scan_shift_tb,$(3) $(SCAN_BENCH) $(5),$$(cat $(PROOF_DIR)/scan-$(1)/chains.plusargs) $(SCAN_ARGS),scan shift passed,$(6))
@grep -h '^chain .*compared\|^scan shift' $(PROOF_DIR)/scan-$(1)/sim.log
endef

proof-scan:
	@status=0; \
	$(MAKE) --no-print-directory proof-scan-gdm_core || status=1; \
	$(MAKE) --no-print-directory proof-scan-ebro_gdm || status=1; \
	exit $$status

proof-scan-gdm_core:
	$(call run_proof_scan,gdm_core,gdm_core,$(PROOF_CORE_NETLIST),$(CORE_CHAIN_REPORT),-DGDM_SCAN_PARTITION)

proof-scan-ebro_gdm:
	$(call run_proof_scan,ebro_gdm,ebro_gdm,$(PROOF_NETLISTS),$(TOP_CHAIN_REPORT),)

# ============================================================================
# Reset
# ============================================================================
proof-xcheck:
	$(call run_proof,xcheck,gdm_reset_xcheck_tb,$(PROOF_NETLISTS) $(XCHECK_BENCH),$(XCHECK_ARGS),reset check passed)
	@grep -h 'unknown in\|reset check' $(PROOF_DIR)/xcheck/sim.log

# ============================================================================
# Failing inputs
# ============================================================================
# Each proof on an input that it must reject, for the reason that the
# pattern gives
proof-cases: CASES_DIR := $(PROOF_DIR)/cases
proof-cases:
	$(call expect_failure,bist-stuck-512x64,FAIL BIST_FAIL 00000080, \
	  $(MAKE) --no-print-directory proof-bist-short PROOF_DIR=$(CASES_DIR)/bist-512x64 BIST_ARGS=+stuck_macro=7)
	$(call expect_failure,bist-stuck-256x64,FAIL BIST_FAIL 00001000, \
	  $(MAKE) --no-print-directory proof-bist-short PROOF_DIR=$(CASES_DIR)/bist-256x64 \
	  BIST_ARGS="+stuck_macro=12 +stuck_bit=40 +stuck_value=1")
	python3 tests/cases/scan_enable_cut.py $(PROOF_CORE_NETLIST) $(CASES_DIR)/scan_enable_cut.v 500
	$(call expect_failure,scan-shift,scan shift failed, \
	  $(MAKE) --no-print-directory proof-scan-gdm_core PROOF_DIR=$(CASES_DIR)/scan \
	  PROOF_CORE_NETLIST=$(CASES_DIR)/scan_enable_cut.v)
	$(call expect_failure,reset,m_axis_tvalid unknown in, \
	  $(MAKE) --no-print-directory proof-xcheck PROOF_DIR=$(CASES_DIR)/reset XCHECK_ARGS=+skip_reset)

# ============================================================================
# SRAM models
# ============================================================================
# The testbench's SRAM model and the kit's model of each macro type, driven
# with the same stimulus in one simulation and compared in every cycle, in
# four states and in the two states of the sign-off's simulations. Both
# carry the macro's module name, so the testbench's wrappers are compiled
# from a renamed copy. SRAM_COMPARE_ALTER compares a copy of the model with
# one behaviour changed: mask writes bit 0 whatever A_BM holds, late gives
# the read data one clock later. SRAM_COMPARE_ARGS=+known_pins leaves out
# the cycles with unknown levels on the pins, which two states never have.
SRAM_COMPARE_DIR   ?= build/sram-compare
SRAM_COMPARE_SEEDS ?= 1 2 3 4 5 6 7 8
SRAM_COMPARE_ARGS  ?=
SRAM_COMPARE_ALTER ?=
SRAM_COMPARE_WALL  ?= 300
SRAM_COMPARE_BENCH := tb/gdm_sram_compare_tb.sv
SRAM_MODEL         := tb/gdm_sram_model.sv
SRAM_WRAPPERS      := tb/gdm_sram_512x64_model.sv tb/gdm_sram_256x64_model.sv

SRAM_ALTER_mask := s/(memory\[address\] & ~mask) | (data & mask)/(memory[address] \& ~(mask | 64'h1)) | (data \& (mask | 64'h1))/
SRAM_ALTER_late := s/^  assign A_DOUT = read_data;/  always @(posedge clock) A_DOUT <= read_data;/

.PHONY: sram-compare sram-compare-bad
sram-compare: SRAM_MODELS_DIR := $(SRAM_COMPARE_DIR)/models$(if $(SRAM_COMPARE_ALTER),-$(SRAM_COMPARE_ALTER))
sram-compare: SRAM_SOURCES = $(XCHECK_SRAMS) $(addprefix $(SRAM_MODELS_DIR)/,$(notdir $(SRAM_MODEL) $(SRAM_WRAPPERS))) \
                             $(SRAM_COMPARE_BENCH)
sram-compare:
	@command -v $(POPPY) > /dev/null || { echo "SRAM compare: FAIL, $(POPPY) is not installed"; exit 1; }
	@for file in $(XCHECK_SRAMS) $(SRAM_MODEL) $(SRAM_WRAPPERS) $(SRAM_COMPARE_BENCH); do \
	  test -f $$file || { echo "SRAM compare: FAIL, no $$file"; exit 1; }; done
	@test -z "$(SRAM_COMPARE_ALTER)" || test -n "$(SRAM_ALTER_$(SRAM_COMPARE_ALTER))" \
	  || { echo "SRAM compare: FAIL, no alteration named $(SRAM_COMPARE_ALTER)"; exit 1; }
	@mkdir -p $(SRAM_MODELS_DIR)
	@for wrapper in $(SRAM_WRAPPERS); do \
	  copy=$(SRAM_MODELS_DIR)/$$(basename $$wrapper); \
	  sed 's/^module RM_IHPSG13_1P_/module tb_RM_IHPSG13_1P_/' $$wrapper > $$copy; \
	  grep -q '^module tb_RM_IHPSG13_1P_' $$copy || { echo "SRAM compare: FAIL, $$wrapper not renamed"; exit 1; }; \
	done
	@sed -e "$(SRAM_ALTER_$(SRAM_COMPARE_ALTER))" $(SRAM_MODEL) > $(SRAM_MODELS_DIR)/$(notdir $(SRAM_MODEL))
	@test -z "$(SRAM_COMPARE_ALTER)" || ! cmp -s $(SRAM_MODEL) $(SRAM_MODELS_DIR)/$(notdir $(SRAM_MODEL)) \
	  || { echo "SRAM compare: FAIL, alteration $(SRAM_COMPARE_ALTER) changed nothing"; exit 1; }
	@status=0; \
	judge() { \
	  grep -h '^SRAM [0-9]*x64 seed' $$1 | awk -v state=$$2 '{printf "%-11s%s\n", state, $$0}' | grep . \
	    || echo "$$2 $$1: no result, exit $$3"; \
	  if [ $$3 -ne 0 ] || ! grep -q '^SRAM compare passed' $$1; then \
	    grep -h '^difference' $$1 | head -5; grep -h '^  [0-9]* differences in\|ERROR\|rror:' $$1 | head -10; \
	    status=1; \
	  fi; \
	}; \
	for type in 512x64 256x64; do \
	  bits=$$([ $$type = 512x64 ] && echo 9 || echo 8); \
	  binary=$(SRAM_MODELS_DIR)/two-state/$$type/Vgdm_sram_compare_tb; \
	  timeout $(SRAM_COMPARE_WALL) $(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --timescale 1ns/1ps --top-module gdm_sram_compare_tb -GADDR_BITS=$$bits -j 1 \
	    --Mdir $(SRAM_MODELS_DIR)/two-state/$$type $(SRAM_SOURCES) \
	    > $(SRAM_MODELS_DIR)/two-state.$$type.build.log 2>&1 \
	    || { tail -20 $(SRAM_MODELS_DIR)/two-state.$$type.build.log; echo "two-state $$type: build failed"; status=1; }; \
	  for seed in $(SRAM_COMPARE_SEEDS); do \
	    log=$(SRAM_MODELS_DIR)/four-state.$$type.seed$$seed.log; \
	    timeout $(SRAM_COMPARE_WALL) $(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 1 \
	      --cache $(SRAM_MODELS_DIR)/cache/$$type --top gdm_sram_compare_tb -G ADDR_BITS=$$bits \
	      $(SRAM_SOURCES) +seed=$$seed $(SRAM_COMPARE_ARGS) > $$log 2>&1; \
	    judge $$log four-state $$?; \
	    log=$(SRAM_MODELS_DIR)/two-state.$$type.seed$$seed.log; \
	    timeout $(SRAM_COMPARE_WALL) $$binary +seed=$$seed +known_pins > $$log 2>&1; \
	    judge $$log two-state $$?; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "SRAM compare: FAIL, logs in $(SRAM_MODELS_DIR)"; exit 1; fi; \
	echo "SRAM compare: PASS"

# The comparison with each altered model, on pins at known levels, where
# the unaltered model agrees with the kit's. This target succeeds only if
# both comparisons fail with differences.
sram-compare-bad: CASES_DIR := $(SRAM_COMPARE_DIR)/cases
sram-compare-bad:
	$(call expect_failure,sram-mask,^difference in cycle, \
	  $(MAKE) --no-print-directory sram-compare SRAM_COMPARE_ALTER=mask SRAM_COMPARE_ARGS=+known_pins)
	$(call expect_failure,sram-late,^difference in cycle, \
	  $(MAKE) --no-print-directory sram-compare SRAM_COMPARE_ALTER=late SRAM_COMPARE_ARGS=+known_pins)

# ============================================================================
# Timed test proofs
# ============================================================================
# The BIST short setting, the scan shift through all 11 chains and the reset
# on both final netlists, with each corner's delay files annotated, the
# kit's timing checks acting and their notifiers turning a violated
# flip-flop to X. The top level's file times the partitions as macros, so
# sdf_partitions.py takes those cells out and adds the top level's wires
# into each partition's pins to the partition's file of that instance. No
# -DFUNCTIONAL, so the kit's SRAM model keeps its timing checks, whose
# notifier reports without corrupting the array.
TIMED_DIR        ?= build/proofs-timed$(GRADE_SUFFIX)
TIMED_CORNERS    ?= slow fast
TIMED_PARTITIONS := u_core0 u_core1 u_core2 u_core3
TIMED_PROOFS     := bist scan xcheck
TIMED_PLAN       := $(foreach corner,$(TIMED_CORNERS),$(foreach proof,$(TIMED_PROOFS),proof-timed-$(proof)-$(corner)))

timed_sdf_min_max_slow := max
timed_sdf_min_max_fast := min

# Delay files of both levels next to their final netlists, and the joined
# files of one corner
timed_core_sdf = $(dir $(PROOF_CORE_NETLIST))gdm_core_$(1).sdf
timed_top_sdf  = $(dir $(PROOF_TOP_NETLIST))ebro_gdm_$(1).sdf
timed_sources  = $(call timed_core_sdf,$(1)) $(call timed_top_sdf,$(1))
timed_files    = $(TIMED_DIR)/sdf/$(1)/top.sdf $(foreach part,$(TIMED_PARTITIONS),$(TIMED_DIR)/sdf/$(1)/$(part).sdf)

# timed_options BENCH TOP, corner, run folder
timed_options = -sdf $(timed_sdf_min_max_$(2)):$(1).dut=$(TIMED_DIR)/sdf/$(2)/top.sdf \
  $(foreach part,$(TIMED_PARTITIONS),-sdf $(timed_sdf_min_max_$(2)):$(1).dut.$(part)=$(TIMED_DIR)/sdf/$(2)/$(part).sdf) \
  -sdf_port_wires -sdf_macro none -neg_tchk -tchk_xgen -tchk_report $(3)/violations.tsv

# timed_verdict RUN FOLDER: every SDF entry applied and no violation
timed_verdict = awk -v files=$(words top $(TIMED_PARTITIONS)) -f tools/timed_log.awk \
  $(1)/sim.log $(1)/violations.tsv > $(1)/timing.txt; timed=$$?; \
  cat $(1)/timing.txt; cat $(1)/timing.txt >> $(1)/sim.log; test $$timed -eq 0

# ----------------------------------------------------------------------------
# Benches at another clk period
# ----------------------------------------------------------------------------
# The BIST and reset benches fix clk at 8.680 ns. At another period each run
# reads a copy of its bench with the clock constant replaced. The copy fails
# if a constant is not found exactly once, or if the old period is left
# anywhere in it. The scan shift runs at 20 MHz in every grade.
TIMED_CLK_PERIOD ?= $(GRADE_PERIOD)
TIMED_BENCH_DIR  ?= $(TIMED_DIR)/bench-$(TIMED_CLK_PERIOD)

bench_clock_gdm_bist_netlist_tb.sv = --replace 'localparam real ClkPeriod = 8.680;' \
                                               'localparam real ClkPeriod = $(TIMED_CLK_PERIOD);'
bench_clock_gdm_reset_xcheck_tb.sv = --replace 'forever \#4.34 clk = ~clk;' \
                                               'forever \#($(TIMED_CLK_PERIOD) / 2.0) clk = ~clk;'
bench_old_period := 8.68 4.34

# The start of reg_clk, replaced in the copies of the offset runs below
bench_offset_gdm_bist_netlist_tb.sv = --replace '\#(ClockStart + 3.3);' '\#(ClockStart + $(1));'
bench_offset_gdm_reset_xcheck_tb.sv = --replace 'forever \#20.0 reg_clk = ~reg_clk;' \
                                                '\#$(1) forever \#20.0 reg_clk = ~reg_clk;'

# bench_period BENCH, copy, reg_clk offset (none: the bench's own)
bench_period = python3 scripts/bench_period.py $(1) --out $(2) $(bench_clock_$(notdir $(1))) \
  $(if $(3),$(call bench_offset_$(notdir $(1)),$(3))) $(addprefix --absent ,$(bench_old_period))

# timed_copy BENCH: its copy at another period, none at 8.680 ns
timed_copy         = $(if $(TIMED_CLK_PERIOD),$(TIMED_BENCH_DIR)/$(notdir $(1)))
TIMED_BIST_BENCH   = $(filter-out $(BIST_TOP),$(BIST_BENCH)) $(or $(call timed_copy,$(BIST_TOP)),$(BIST_TOP))
TIMED_XCHECK_BENCH = $(or $(call timed_copy,$(XCHECK_BENCH)),$(XCHECK_BENCH))

# The copies are made again for every run, so that a new period or a bench
# edit always reaches them
$(TIMED_BENCH_DIR)/%.sv: tb/%.sv scripts/bench_period.py FORCE
	@mkdir -p $(@D)
	@$(call bench_period,$<,$@,$(TIMED_REG_OFFSET)) > $@.log 2>&1; status=$$?; cat $@.log; exit $$status

# The first stages of the register port's two synchronizers (gdm_sync)
# sample the other clock's level at any phase; their D checks would turn
# them to X where the second stage resolves the level.
TIMED_ASYNC_FIRST := ^u_reg_port\.u_sync_(request|reply)\.stage1[^a-zA-Z0-9_]

define timed_join_rule
$(TIMED_DIR)/sdf/$(1)/top.sdf: $(call timed_sources,$(1)) $(PROOF_NETLISTS) scripts/sdf_partitions.py
	@mkdir -p $$(@D)
	@rm -f $$(@D)/*.sdf
	@python3 scripts/sdf_partitions.py --top $(call timed_top_sdf,$(1)) --partition $(call timed_core_sdf,$(1)) \
	  --top-netlist $(PROOF_TOP_NETLIST) --partition-netlist $(PROOF_CORE_NETLIST) --cell gdm_core \
	  --async-first '$(TIMED_ASYNC_FIRST)' \
	  --out $$(@D) > $$(@D)/join.log 2>&1 || { cat $$(@D)/join.log; rm -f $$(@D)/*.sdf; exit 1; }
	@sed 's/^/$(1): /' $$(@D)/join.log
endef
$(foreach corner,$(TIMED_CORNERS),$(eval $(call timed_join_rule,$(corner))))

.PHONY: proof-timed proof-timed-cases $(TIMED_PLAN)

proof-timed:
	@status=0; \
	for proof in $(TIMED_PLAN); do \
	  $(MAKE) --no-print-directory $$proof || status=1; \
	done; \
	exit $$status

# The BIST bench drives the register port at the mean arrival of reg_clk
# at the port's registers, from which the budgets count, as the top level's
# sign-off run of the same layout gives it at the corner.
TIMED_CLOCK_REPORT        ?= build/signoff/ebro_gdm$(GRADE_SUFFIX)/report.json
timed_signoff_corner_slow := slow_1p08V_125C
timed_signoff_corner_fast := fast_1p32V_m40C
timed_reg_input = $(shell python3 scripts/port_clock_mean.py $(TIMED_CLOCK_REPORT) $(timed_signoff_corner_$(1)) reg_clk)

# The three runs of one corner, each in its own folder of that corner
define timed_corner_rules
proof-timed-bist-$(1): PROOF_DIR = $(TIMED_DIR)/$(1)
proof-timed-bist-$(1): TIMED_REG_INPUT = $$(call timed_reg_input,$(1))
proof-timed-bist-$(1): $(TIMED_DIR)/sdf/$(1)/top.sdf $(call timed_copy,$(BIST_TOP))
	@test -n "$$(TIMED_REG_INPUT)" || { echo "bist-short: FAIL, no mean reg_clk arrival at the $(1) corner in $$(TIMED_CLOCK_REPORT)"; exit 1; }
	$$(call run_proof,bist-short,gdm_bist_netlist_tb,$$(PROOF_NETLISTS) $$(TIMED_BIST_BENCH),$$(BIST_ARGS) +reg_input_ns=$$(TIMED_REG_INPUT),BIST check passed,$(1))
	@grep -h '^engine\|^core[0-3]  \|^frames  \|^BIST .* setting:' $$(PROOF_DIR)/bist-short/sim.log

proof-timed-scan-$(1): PROOF_DIR = $(TIMED_DIR)/$(1)
proof-timed-scan-$(1): $(TIMED_DIR)/sdf/$(1)/top.sdf
	$$(call run_proof_scan,ebro_gdm,ebro_gdm,$$(PROOF_NETLISTS),$$(TOP_CHAIN_REPORT),,$(1))

proof-timed-xcheck-$(1): PROOF_DIR = $(TIMED_DIR)/$(1)
proof-timed-xcheck-$(1): $(TIMED_DIR)/sdf/$(1)/top.sdf $(call timed_copy,$(XCHECK_BENCH))
	$$(call run_proof,xcheck,gdm_reset_xcheck_tb,$$(PROOF_NETLISTS) $$(TIMED_XCHECK_BENCH),$$(XCHECK_ARGS),reset check passed,$(1))
	@grep -h 'unknown in\|reset check' $$(PROOF_DIR)/xcheck/sim.log
endef
$(foreach corner,$(TIMED_CORNERS),$(eval $(call timed_corner_rules,$(corner))))

# ----------------------------------------------------------------------------
# reg_clk offsets
# ----------------------------------------------------------------------------
# At 8.000 ns a reg_clk period spans exactly five of clk, so each run keeps
# one phase between the two clocks, where 8.680 ns lets it drift. The BIST
# and reset runs of both corners are therefore repeated at every offset of
# TIMED_REG_OFFSETS, the time from a rise of clk to the next rise of
# reg_clk, which replaces the start of reg_clk in their bench copies (the
# held benches give 3.3 ns and 0 ns). Steps of 1.5 ns give 24 runs, within
# about 10 minutes on 8 threads, where 0.5 ns steps would give 64. The
# offsets only sample the phase, because a flip-flop's setup and hold window
# is far narrower than any step that fits that time.
TIMED_REG_OFFSETS   ?= 0.0 1.5 3.0 4.5 6.0 7.5
TIMED_REG_OFFSET    ?=
TIMED_OFFSET_DIR    ?= $(TIMED_DIR)/offsets
TIMED_OFFSET_PROOFS ?= bist xcheck

.PHONY: proof-timed-offsets
proof-timed-offsets:
	@test -n "$(TIMED_CLK_PERIOD)" || { echo "reg_clk offsets: FAIL, no clk period set (SPEED_GRADE=125)"; exit 1; }
	@test -n "$(strip $(TIMED_REG_OFFSETS))" || { echo "reg_clk offsets: FAIL, no offset given"; exit 1; }
	@status=0; runs=0; failed=""; \
	for offset in $(TIMED_REG_OFFSETS); do \
	  folder=$(TIMED_OFFSET_DIR)/$$offset; \
	  mkdir -p $$folder; \
	  for proof in $(foreach corner,$(TIMED_CORNERS),$(addprefix proof-timed-,$(addsuffix -$(corner),$(TIMED_OFFSET_PROOFS)))); do \
	    log=$$folder/$$proof.log; \
	    runs=$$((runs + 1)); \
	    $(MAKE) --no-print-directory $$proof TIMED_REG_OFFSET=$$offset PROOF_DIR=$$folder/$${proof##*-} \
	      TIMED_BENCH_DIR=$$folder/bench > $$log 2>&1 || { status=1; failed="$$failed $$offset:$${proof#proof-timed-}"; }; \
	    grep -h '^FAIL\|: PASS in\|: FAIL' $$log | sed "s|^|offset $$offset ns: |" | grep . \
	      || { echo "offset $$offset ns: $${proof#proof-timed-}: no result, see $$log"; status=1; }; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "reg_clk offsets: FAIL in$$failed"; exit 1; fi; \
	echo "reg_clk offsets: $$runs runs passed"

# Each timed run on an input that it must reject: the scan shift with both
# clocks pulsed together, and delay files with one cell renamed. At another
# period the cases of the bench copies run first.
proof-timed-cases: CASES_DIR := $(TIMED_DIR)/cases
proof-timed-cases: $(TIMED_DIR)/sdf/fast/top.sdf $(if $(TIMED_CLK_PERIOD),proof-timed-period-cases)
	$(call expect_failure,timed-violation,FAIL timing check violations, \
	  $(MAKE) --no-print-directory proof-timed-scan-fast TIMED_DIR=$(TIMED_DIR) PROOF_DIR=$(CASES_DIR)/violation \
	  SCAN_ARGS=+reg_clk_in_phase)
	@mkdir -p $(CASES_DIR)/annotation/sdf/fast
	@cp $(TIMED_DIR)/sdf/fast/*.sdf $(CASES_DIR)/annotation/sdf/fast/
	@sed -i '0,/(INSTANCE [^)]/s/(INSTANCE \([^)]*\))/(INSTANCE \1_renamed)/' $(CASES_DIR)/annotation/sdf/fast/u_core2.sdf
	$(call expect_failure,timed-annotation,FAIL 1 cells not found, \
	  $(MAKE) --no-print-directory proof-timed-xcheck-fast TIMED_DIR=$(CASES_DIR)/annotation)
	@mkdir -p $(CASES_DIR)/clock-report
	@sed 's|port_skew/func/fast_1p32V_m40C/reg_clk|port_skew/func/fast_1p32V_m40C/reg_clk_renamed|' \
	  $(TIMED_CLOCK_REPORT) > $(CASES_DIR)/clock-report/report.json
	$(call expect_failure,timed-clock-report,no mean reg_clk arrival, \
	  $(MAKE) --no-print-directory proof-timed-bist-fast TIMED_DIR=$(TIMED_DIR) PROOF_DIR=$(CASES_DIR)/clock-report \
	  TIMED_CLOCK_REPORT=$(CASES_DIR)/clock-report/report.json)

# Cases at another period: the copy of a bench whose clock constant was
# edited, of one with a new delay in the old period and of one whose
# reg_clk start was edited must all be refused. The BIST run must fail at
# 4.000 ns, where the SRAMs miss their setup checks at the slow corner, and
# so must the offset runs there.
TIMED_SHORT_PERIOD ?= 4.000

.PHONY: proof-timed-period-cases
proof-timed-period-cases: CASES_DIR := $(TIMED_DIR)/cases
proof-timed-period-cases:
	@mkdir -p $(CASES_DIR)/edited $(CASES_DIR)/old-delay
	@sed 's/ClkPeriod = 8.680;/ClkPeriod = 8.68;/' $(BIST_TOP) > $(CASES_DIR)/edited/$(notdir $(BIST_TOP))
	$(call expect_failure,bench-constant,found 0 times, \
	  $(call bench_period,$(CASES_DIR)/edited/$(notdir $(BIST_TOP)),$(CASES_DIR)/edited/copy.sv))
	@sed 's/#(650_000 \* ClkPeriod)/#(650_000 * 8.680)/' $(BIST_TOP) > $(CASES_DIR)/old-delay/$(notdir $(BIST_TOP))
	$(call expect_failure,bench-old-delay,still in, \
	  $(call bench_period,$(CASES_DIR)/old-delay/$(notdir $(BIST_TOP)),$(CASES_DIR)/old-delay/copy.sv))
	$(call expect_failure,short-period,FAIL timing check violations, \
	  $(MAKE) --no-print-directory proof-timed-bist-slow TIMED_DIR=$(TIMED_DIR) PROOF_DIR=$(CASES_DIR)/short-period \
	  TIMED_CLK_PERIOD=$(TIMED_SHORT_PERIOD) TIMED_BENCH_DIR=$(CASES_DIR)/short-period/bench)
	@head -4 $(CASES_DIR)/short-period/bist-short/violations.tsv
	@mkdir -p $(CASES_DIR)/offset-edited
	@sed 's/#(ClockStart + 3.3);/#(ClockStart + 3.30);/' $(BIST_TOP) > $(CASES_DIR)/offset-edited/$(notdir $(BIST_TOP))
	$(call expect_failure,bench-offset,found 0 times, \
	  $(call bench_period,$(CASES_DIR)/offset-edited/$(notdir $(BIST_TOP)),$(CASES_DIR)/offset-edited/copy.sv,1.5))
	$(call expect_failure,offset-short-period,FAIL timing check violations, \
	  $(MAKE) --no-print-directory proof-timed-offsets TIMED_DIR=$(TIMED_DIR) TIMED_OFFSET_DIR=$(CASES_DIR)/offsets \
	  TIMED_REG_OFFSETS=1.5 TIMED_CORNERS=slow TIMED_OFFSET_PROOFS=bist TIMED_CLK_PERIOD=$(TIMED_SHORT_PERIOD))

# ============================================================================
# Testbench at another CORDIC iteration count
# ============================================================================
# One run of the top-level testbench on the RTL in four states, with the
# testbench's SRAM models as in the sign-off's bench and the kit's clock
# gate. The testbench reads the golden frames of the count, so it runs from
# the project's root. BENCH_ITERATIONS=14 gives the release's count.
BENCH_ITERATIONS ?= 10
BENCH_ARGS       ?= +test=handover +seed=12
BENCH_DIR        ?= build/bench-cordic$(BENCH_ITERATIONS)
BENCH_WALL_S     ?= 600
BENCH_FILES      := $(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TOP_DESIGN) 2>/dev/null)

.PHONY: bench-cordic10
bench-cordic10:
	@test -n "$(TOP_RTL)" && test -n "$(BENCH_FILES)" || { echo "$@: FAIL, no RTL or bench files in $(TOP_DESIGN)"; exit 1; }
	@command -v $(POPPY) > /dev/null || { echo "$@: FAIL, $(POPPY) is not installed"; exit 1; }
	@for file in $(XCHECK_CELLS) $(FAULT_SRAMS) $(TOP_RTL) $(BENCH_FILES); do \
	  test -f $$file || { echo "$@: FAIL, no $$file"; exit 1; }; done
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(TOP_RTL) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@start=$$(date +%s.%N); \
	timeout $(BENCH_WALL_S) $(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps $(addprefix -D,$(TOP_DEFINES)) \
	  -DGDM_CORDIC_ITERATIONS=$(BENCH_ITERATIONS) --threads $(THREADS) --cache $(BENCH_DIR)/cache --top ebro_gdm_tb \
	  -Itb $(XCHECK_CELLS) $(FAULT_SRAMS) -f $(BENCH_DIR)/files.f $(BENCH_ARGS) > $(BENCH_DIR)/sim.log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}"); \
	summary=$$(grep -h '^test [a-z]*: [0-9]* checks, ' $(BENCH_DIR)/sim.log | tail -1); \
	if [ $$status -eq 124 ]; then echo "$@: time-out after $(BENCH_WALL_S) s"; fi; \
	if [ $$status -ne 0 ] || [ -z "$$summary" ] || ! grep -q '^BENCH PASS$$' $(BENCH_DIR)/sim.log \
	   || grep -q 'BENCH FAIL\|golden vectors not found' $(BENCH_DIR)/sim.log \
	   || ! grep -q '^test .* iterations $(BENCH_ITERATIONS)$$' $(BENCH_DIR)/sim.log; then \
	  grep -h 'ERROR\|FAIL\|rror:\|watchdog\|golden vectors' $(BENCH_DIR)/sim.log | head -20; \
	  echo "$@: FAIL after $$seconds s at $(BENCH_ITERATIONS) iterations, exit $$status, see $(BENCH_DIR)/sim.log"; \
	  exit 1; fi; \
	echo "$@: PASS in $$seconds s at $(BENCH_ITERATIONS) iterations, $$summary"
