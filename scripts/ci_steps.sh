#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : checks run on every landing
# ============================================================================
# Each step runs even when an earlier one failed, so that one landing shows
# every miss. The last line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
BENCH_THREADS="${BENCH_THREADS:-12}"
BENCH_CHECKS="${BENCH_CHECKS:-lock,design,bench,coverage,mutants}"
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failures=()

# step NAME COMMAND...
step() {
  local name=$1
  shift
  local log="$LOG_DIR/$name.log"
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 40 "$log"
  fi
  grep -h 'SIGNOFF \(PASS\|OPEN\|PARTIAL\|FAIL\|ERROR\)' "$log" | tail -n 1 || true
}

# make names the flow's files by absolute path, and the equivalence check
# wants the real one, without a symbolic link
placed=$PWD/build/gdm_core/flow/results/ihp-sg13g2/gdm_core/base
placed_real=$(realpath -m build)/gdm_core/flow/results/ihp-sg13g2/gdm_core/base

# every sign-off configuration, and the speed grade's design descriptions
# against the release's; a grade description with another period must fail
check_configs() {
  local file
  for file in signoff/*.toml; do
    case $file in *.common.toml) continue ;; esac
    echo "$file"
    signoff validate "$file" || return 1
  done
  python3 scripts/grade_design.py design.json 8.000 designs/ebro_gdm_125.json --check || return 1
  python3 scripts/grade_design.py designs/gdm_core.json 8.000 designs/gdm_core_125.json --check || return 1
  sed 's/"period_ns": 8.0,/"period_ns": 8.1,/' designs/gdm_core_125.json > "$LOG_DIR/grade_bad.json"
  if python3 scripts/grade_design.py designs/gdm_core.json 8.000 "$LOG_DIR/grade_bad.json" --check; then
    echo "configs: a grade description with another period passed"
    return 1
  fi
}

# reference model
step model python3 -m pytest -q tests/model

# configurations
step configs check_configs

# sources, testbench, coverage and mutants of both levels
step bench-gdm_core signoff run signoff/gdm_core.toml --only "$BENCH_CHECKS" \
  --out build/signoff-ci-gdm_core -j "$BENCH_THREADS"
step bench-ebro_gdm signoff run signoff/ebro_gdm.toml --only "$BENCH_CHECKS" \
  --out build/signoff-ci-ebro_gdm -j "$BENCH_THREADS"

# four-state reset simulation
step xcheck make xcheck

# handover test at 10 CORDIC iterations
step bench-cordic10 make bench-cordic10 THREADS="$THREADS"

# partition through global placement, with its floorplan check
step flow-gdm_core make ci-gdm_core THREADS="$THREADS"

# placed partition against its RTL
step equiv-gdm_core make "$placed/3_place.v" equiv-netlist NETLIST="$placed_real/3_place.v" LEVEL=gdm_core

# constraints of both levels, the top on its synthesized netlist
step early-gdm_core make early-gdm_core THREADS="$THREADS"
step early-ebro_gdm make early-ebro_gdm EARLY_ebro_gdm=build/ebro_gdm/synth/ebro_gdm.v THREADS="$THREADS"

# the same in the 125 MHz grade, at clk 8.000 ns
step early-gdm_core_125 make early-gdm_core SPEED_GRADE=125 THREADS="$THREADS"
step early-ebro_gdm_125 make early-ebro_gdm SPEED_GRADE=125 EARLY_ebro_gdm=build/ebro_gdm/synth/ebro_gdm.v \
  THREADS="$THREADS"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
