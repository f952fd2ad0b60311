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
# the four instances.
PROOF_DIR          ?= build/proofs
PROOF_CORE_NETLIST ?= $(or $(GDM_CORE_FINAL),build/gdm_core/final)/gdm_core.v
PROOF_TOP_NETLIST  ?= $(or $(EBRO_GDM_FINAL),build/ebro_gdm/final)/ebro_gdm.v
PROOF_NETLISTS     := $(PROOF_CORE_NETLIST) $(PROOF_TOP_NETLIST)
PROOF_CELLS        ?= $(XCHECK_CELLS)
PROOF_SRAMS        ?= $(XCHECK_SRAMS)
PROOF_WALL_S       ?= 1800

BIST_BENCH := tb/gdm_bist_record_pkg.sv tb/gdm_bist_monitor.sv tb/gdm_bist_netlist_tb.sv
BIST_ARGS  ?=

# run_proof NAME, bench top, files, plusargs, line that a pass prints
define run_proof
@mkdir -p $(PROOF_DIR)/$(1)
@for file in $(PROOF_NETLISTS) $(PROOF_CELLS) $(PROOF_SRAMS); do \
  test -f $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done
@md5sum $(PROOF_NETLISTS) > $(PROOF_DIR)/$(1)/netlists.md5
@start=$$(date +%s.%N); \
timeout $(PROOF_WALL_S) $(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(THREADS) \
  --cache $(PROOF_DIR)/cache/$(2) --top $(2) $(PROOF_CELLS) $(PROOF_SRAMS) $(3) $(4) \
  > $(PROOF_DIR)/$(1)/sim.log 2>&1; status=$$?; \
seconds=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}"); \
echo "run time $$seconds s, exit $$status" >> $(PROOF_DIR)/$(1)/sim.log; \
if [ $$status -ne 0 ] || ! grep -q '$(5)' $(PROOF_DIR)/$(1)/sim.log; then \
  grep -h 'FAIL\|FATAL\|ERROR\|rror:\|unknown\| failed' $(PROOF_DIR)/$(1)/sim.log | head -20; \
  echo "$(1): FAIL after $$seconds s, see $(PROOF_DIR)/$(1)/sim.log"; exit 1; fi; \
echo "$(1): PASS in $$seconds s"
endef

.PHONY: test-proofs proof-bist proof-bist-short proof-bist-full proof-bist-faults proof-bist-array \
        proof-scan proof-scan-gdm_core proof-scan-ebro_gdm proof-xcheck proof-cases

# Every proof runs, and the target fails at the end if one of them failed.
test-proofs:
	@failed=""; \
	for proof in proof-bist proof-bist-faults proof-bist-array proof-scan proof-xcheck; do \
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
# run_proof_scan NAME, top module, netlists, flow report, defines
define run_proof_scan
@mkdir -p $(PROOF_DIR)/scan-$(1)
@python3 scripts/scan_chains.py --top $(2) $(addprefix --flow-report ,$(4)) \
  --plusargs $(PROOF_DIR)/scan-$(1)/chains.plusargs $(3) | tee $(PROOF_DIR)/scan-$(1)/chains.log; \
  test $${PIPESTATUS[0]} -eq 0 || { echo "scan-$(1): FAIL"; exit 1; }
$(call run_proof,scan-$(1),gdm_scan_shift_tb,$(3) $(SCAN_BENCH) $(5),$$(cat $(PROOF_DIR)/scan-$(1)/chains.plusargs),scan shift passed)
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
