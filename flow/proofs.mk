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
