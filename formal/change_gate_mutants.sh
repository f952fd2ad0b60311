#!/usr/bin/env bash
# ============================================================================
# change_gate_mutants.sh : mutant and bad copies for the change gate proofs
# ============================================================================
# formal/change_gate_mutants.sh OUT_DIR
set -euo pipefail

out=$1
mkdir -p "$out"/mutants "$out"/bad

# change gate with an enable that can be held at a constant
# STUCK holds the inner gate's enable at the value of the copy, which keeps
# the instance path of the sign-off's mutant (u_side_gate.u_gate.enable).
stuck_gate() {
  sed -e 's/^module gdm_change_gate #($/module gdm_change_gate_stuck #(\n  parameter bit STUCK = 1'"'"'b0,/' \
      -e "s/^    .enable      (enable \&\& (d != q)),$/    .enable      (STUCK ? 1'b$1 : (enable \&\& (d != q))),/" \
      rtl/gdm_change_gate.sv
}

stuck_gate 1 > "$out"/mutants/gdm_change_gate_stuck.sv
stuck_gate 0 > "$out"/bad/gdm_change_gate_stuck.sv

# CORDIC whose stage 4 side gate is stuck (sign-off mutant 91)
sed -e 's/^module gdm_cordic$/module gdm_cordic_mutant91/' \
    -e 's/^    gdm_change_gate #($/    gdm_change_gate_stuck #(\n      .STUCK (s == 4),/' \
    rtl/gdm_cordic.sv > "$out"/mutants/gdm_cordic_mutant91.sv

# change gate that opens for an equal value
sed -e 's/(enable \&\& (d != q))/(enable \&\& (d == q))/' \
    rtl/gdm_change_gate.sv > "$out"/bad/gdm_change_gate.sv

# registers whose compare leaves access_write out
sed -e 's/^    .q           ({access_write, access_address, access_wdata}),$/    .q           ({cfg_we, access_address, access_wdata}),/' \
    rtl/gdm_core_regs.sv > "$out"/bad/gdm_core_regs.sv

# each copy must carry its change
check() {
  if [ "$(grep -c -- "$2" "$1")" -ne "$3" ]; then
    echo "change_gate_mutants.sh: $1 does not hold $3 of '$2'"
    exit 1
  fi
}

check "$out"/mutants/gdm_change_gate_stuck.sv "(STUCK ? 1'b1 : (enable && (d != q)))" 1
check "$out"/bad/gdm_change_gate_stuck.sv "(STUCK ? 1'b0 : (enable && (d != q)))" 1
check "$out"/mutants/gdm_cordic_mutant91.sv ".STUCK (s == 4)," 1
check "$out"/mutants/gdm_cordic_mutant91.sv "^    gdm_change_gate_stuck #($" 1
check "$out"/mutants/gdm_cordic_mutant91.sv "^  gdm_change_gate #($" 1
check "$out"/bad/gdm_change_gate.sv "(d == q)" 1
check "$out"/bad/gdm_core_regs.sv "({cfg_we, access_address, access_wdata})" 1
