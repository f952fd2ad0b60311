# ============================================================================
# proofs.mk : proofs that a mutant changes no port behaviour
# ============================================================================

MUTANT_PROOF_DIR := build/mutant-proofs
MUTANT_PROOF_S   ?= 900

# The register port across free resets and a free host: no access is
# carried out twice, a level held through reg_rst_n is not taken, and the
# request synchronizer's first stage without reset changes nothing at the
# ports. The proof runs with the resets at their minimum and again at one
# step, and the reachability case must reach an acknowledged access held
# through rst_n. Release 1.3's port must fail each of the three properties.
# The reachability case takes about 3 min, the others about 1 min each.
# REG_PORT_RTL names the port under proof.
REG_PORT_RTL  ?= rtl/gdm_reg_port.sv
REG_PORT_PASS := proof short_reset reach
REG_PORT_FAIL := release_1_3_once release_1_3_held release_1_3_mutant

.PHONY: mutant-proof-reg-port mutant-proof-reg-port-bad
mutant-proof-reg-port:
	@command -v sby > /dev/null || { echo "mutant proofs: sby is not installed"; exit 1; }
	@mkdir -p $(MUTANT_PROOF_DIR)
	@for task in $(REG_PORT_PASS); do \
	  log=$(MUTANT_PROOF_DIR)/reg_port_release_$$task.log; \
	  (cd formal && REG_PORT_RTL=$(abspath $(REG_PORT_RTL)) timeout $(MUTANT_PROOF_S) \
	    sby -f -d $(CURDIR)/$(MUTANT_PROOF_DIR)/reg_port_release_$$task reg_port_release.sby $$task) > $$log 2>&1; \
	  if ! grep -q "DONE (PASS" $$log; then \
	    tail -5 $$log; echo "reg_port_release: $$task did not pass on $(REG_PORT_RTL)"; exit 1; \
	  fi; \
	  echo "reg_port_release: $$task passed on $(REG_PORT_RTL)"; \
	done

mutant-proof-reg-port-bad:
	@command -v sby > /dev/null || { echo "mutant proofs: sby is not installed"; exit 1; }
	@mkdir -p $(MUTANT_PROOF_DIR)
	@for task in $(REG_PORT_FAIL); do \
	  log=$(MUTANT_PROOF_DIR)/reg_port_release_$$task.log; \
	  (cd formal && timeout $(MUTANT_PROOF_S) \
	    sby -f -d $(CURDIR)/$(MUTANT_PROOF_DIR)/reg_port_release_$$task reg_port_release.sby $$task) > $$log 2>&1; \
	  if ! grep -q "DONE (FAIL" $$log; then \
	    tail -5 $$log; echo "reg_port_release: $$task did not fail"; exit 1; \
	  fi; \
	  echo "reg_port_release: $$task failed, as it must"; \
	done

# ============================================================================
# Release 2.0 equivalence
# ============================================================================
# The units whose rarely changing registers were put behind change gates,
# each against its release 2.0 copy in tests/cases. The induction of
# formal/rtl_equivalence.tcl pairs every register with its counterpart and
# proves every port equal, cycle for cycle, with scan_en, rst_n and the
# inputs free. The CORDIC is proven at every build option from 10 to 14
# iterations, and once without its z, which the free z case of
# cordic_equiv.sby takes as given. The SymbiYosys runs model each clock
# gate with its latch: bin_in and unwrap_fit are proven there as well. Each
# bad case is the present unit with its change gates' compare inverted or
# with one gate or z_left fed the wrong input. It must fail the induction
# and, where the run names it, the port check. The whole target takes about
# 2 min.
EQUIV_DIR   := build/formal-equiv
EQUIV_BAD   := $(EQUIV_DIR)/bad
EQUIV_S     ?= 600
EQUIV_UNITS := bin_in cmul cordic unwrap_fit

# unit:option runs of the induction that must pass
EQUIV_PASS := bin_in cmul unwrap_fit cordic:iterations=10 cordic:iterations=11 \
              cordic:iterations=12 cordic:iterations=13 cordic:iterations=14 \
              cordic:without_z

# file:task runs of SymbiYosys that must pass, and those that must fail
EQUIV_SBY_PASS := bin_in_equiv:proof unwrap_fit_equiv:proof cordic_equiv:z_free
EQUIV_SBY_FAIL := bin_in_equiv:bad_compare bin_in_equiv:bad_input \
                  cmul_equiv:bad_compare cmul_equiv:bad_input \
                  cordic_equiv:bad_compare cordic_equiv:z_free_bad \
                  unwrap_fit_equiv:bad_compare unwrap_fit_equiv:bad_input

.PHONY: rtl-equivalence rtl-equivalence-bad-copies

# bad copies, each of which must differ from its source
rtl-equivalence-bad-copies:
	@mkdir -p $(EQUIV_BAD)
	@sed 's/(d != q)/(d == q)/' rtl/gdm_change_gate.sv > $(EQUIV_BAD)/gdm_change_gate.sv
	@sed 's/\.d           (input_tag),/.d           (bin_tag),/' rtl/gdm_bin_in.sv > $(EQUIV_BAD)/gdm_bin_in.sv
	@sed 's/\.d           (operand_side),/.d           (in_side),/' rtl/gdm_cmul.sv > $(EQUIV_BAD)/gdm_cmul.sv
	@sed 's/z_left     <= left;/z_left     <= in_y[$$bits(in_y)-1];/' rtl/gdm_cordic.sv > $(EQUIV_BAD)/gdm_cordic.sv
	@sed 's/\.d           ({unwrap_side\.grating, unwrap_side\.tag}),/.d           ({difference_side.grating, difference_side.tag}),/' \
	  rtl/gdm_unwrap_fit.sv > $(EQUIV_BAD)/gdm_unwrap_fit.sv
	@for name in change_gate $(EQUIV_UNITS); do \
	  if cmp -s rtl/gdm_$$name.sv $(EQUIV_BAD)/gdm_$$name.sv; then \
	    echo "rtl-equivalence: the bad copy of gdm_$$name.sv equals its source"; exit 1; \
	  fi; \
	done

rtl-equivalence: rtl-equivalence-bad-copies
	@command -v yosys > /dev/null || { echo "rtl-equivalence: yosys is not installed"; exit 1; }
	@command -v sby > /dev/null || { echo "rtl-equivalence: sby is not installed"; exit 1; }
	@for run in $(EQUIV_PASS); do \
	  unit=$${run%%:*}; option=$$(echo $$run | sed -n 's/^[^:]*://p'); \
	  log=$(EQUIV_DIR)/induction_$$(echo $$run | tr ':=' '__').log; \
	  start=$$(date +%s); \
	  timeout $(EQUIV_S) yosys -q -l $$log -c formal/rtl_equivalence.tcl -- \
	    $$unit rtl/gdm_$$unit.sv rtl/gdm_change_gate.sv $(EQUIV_DIR) $$option > /dev/null 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ] || ! grep -q "Equivalence successfully proven" $$log; then \
	    tail -5 $$log; echo "rtl-equivalence: $$run not proven (exit $$status, $$seconds s), see $$log"; exit 1; \
	  fi; \
	  echo "rtl-equivalence: $$run proven by induction in $$seconds s"; \
	done
	@for unit in $(EQUIV_UNITS); do \
	  for bad in compare input; do \
	    if [ $$bad = compare ]; then rtl=rtl/gdm_$$unit.sv; gate=$(EQUIV_BAD)/gdm_change_gate.sv; \
	    else rtl=$(EQUIV_BAD)/gdm_$$unit.sv; gate=rtl/gdm_change_gate.sv; fi; \
	    log=$(EQUIV_DIR)/induction_$${unit}_bad_$$bad.log; \
	    start=$$(date +%s); \
	    timeout $(EQUIV_S) yosys -q -l $$log -c formal/rtl_equivalence.tcl -- \
	      $$unit $$rtl $$gate $(EQUIV_DIR) > /dev/null 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ] || ! grep -q "unproven .equiv cells in 'equiv_status -assert'" $$log; then \
	      tail -5 $$log; echo "rtl-equivalence: $${unit} bad_$$bad did not fail the induction, see $$log"; exit 1; \
	    fi; \
	    echo "rtl-equivalence: $${unit} bad_$$bad failed the induction, as it must ($$seconds s)"; \
	  done; \
	done
	@for run in $(EQUIV_SBY_PASS); do \
	  file=$${run%%:*}; task=$${run##*:}; log=$(EQUIV_DIR)/$${file}_$$task.log; \
	  start=$$(date +%s); \
	  (cd formal && timeout $(EQUIV_S) sby -f -d $(CURDIR)/$(EQUIV_DIR)/$${file}_$$task $$file.sby $$task) > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if ! grep -q "DONE (PASS" $$log; then \
	    tail -5 $$log; echo "rtl-equivalence: $$file $$task did not pass ($$seconds s)"; exit 1; \
	  fi; \
	  echo "rtl-equivalence: $$file $$task passed in $$seconds s"; \
	done
	@for run in $(EQUIV_SBY_FAIL); do \
	  file=$${run%%:*}; task=$${run##*:}; log=$(EQUIV_DIR)/$${file}_$$task.log; \
	  start=$$(date +%s); \
	  (cd formal && timeout $(EQUIV_S) sby -f -d $(CURDIR)/$(EQUIV_DIR)/$${file}_$$task $$file.sby $$task) > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if ! grep -q "DONE (FAIL" $$log; then \
	    tail -5 $$log; echo "rtl-equivalence: $$file $$task did not fail ($$seconds s)"; exit 1; \
	  fi; \
	  echo "rtl-equivalence: $$file $$task failed, as it must ($$seconds s): $$(grep -o 'failed assertion.*' $$log | head -1)"; \
	done
	@echo "rtl-equivalence: $(words $(EQUIV_PASS) $(EQUIV_SBY_PASS)) runs proven, $(words $(EQUIV_UNITS) $(EQUIV_UNITS) $(EQUIV_SBY_FAIL)) bad cases failed"

# ============================================================================
# Change gates of release 2.1
# ============================================================================
# The configuration registers against their release 2.0 copy, with every
# port compared in every cycle, and the sign-off's survivor gdm_core 91 (the
# enable of CORDIC stage 4's sideband gate stuck at 1) against the CORDIC,
# whose sideband and phase must match whenever out_valid is high. The
# mutant and bad copies are made by formal/change_gate_mutants.sh, and each
# bad case must fail.
GATE_PROOF_DIR := build/formal-21
GATE_PASS := core_regs_equiv:proof cordic_mutant91:proof cordic_mutant91:proof_scan_low
GATE_FAIL := core_regs_equiv:bad_compare core_regs_equiv:bad_field \
             cordic_mutant91:bad_side_always cordic_mutant91:bad_stuck_low

.PHONY: change-gate-proofs
change-gate-proofs:
	@command -v sby > /dev/null || { echo "change gate proofs: sby is not installed"; exit 1; }
	@formal/change_gate_mutants.sh $(GATE_PROOF_DIR)
	@for run in $(GATE_PASS) $(GATE_FAIL); do \
	  file=$${run%%:*}; task=$${run##*:}; \
	  rm -rf $(GATE_PROOF_DIR)/$${file}_$$task; \
	  (cd formal && timeout 900 sby -f -d ../$(GATE_PROOF_DIR)/$${file}_$$task $$file.sby $$task) \
	    > $(GATE_PROOF_DIR)/$${file}_$$task.log 2>&1; \
	  status=$$(head -1 $(GATE_PROOF_DIR)/$${file}_$$task/status 2>/dev/null); \
	  case " $(GATE_PASS) " in *" $$run "*) want=PASS;; *) want=FAIL;; esac; \
	  case "$$status" in $$want*) ;; *) echo "change gate proofs: $$run ended with '$$status', not $$want"; exit 1;; esac; \
	  echo "change gate proofs: $$run $$want, as it must"; \
	done
