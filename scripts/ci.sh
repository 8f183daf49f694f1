#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: function, early sign-off, placed slice
# ============================================================================

set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
LOG=build/ci
mkdir -p "$LOG"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$LOG/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$LOG/$name.log"
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "$LOG/$name.log"
    echo "--- $name: FAIL"
  fi
}


# Function
step lock           signoff lock
step model          python3 model/test_model.py
step cases          bash -c 'python3 model/make_cases.py --out build/ci/cases && diff -r -x README* build/ci/cases tests/cases'
step four_state     bash scripts/four_state.sh
step slvt_self      python3 scripts/check_slvt.py --self-test
step lane_bench     bash scripts/lane_check.sh bench
step lane_mutant    bash scripts/lane_check.sh mutant
step lane_init      bash scripts/lane_check.sh mutant_init
step function       signoff run signoff/emp_top.toml --only lock,design,bench,mutants,coverage -j "$JOBS" --out build/check/ci-function

# Slice through global placement
step slice_place    make slice-ci FLOW_THREADS="$JOBS"
step slice_early    bash -c 'signoff run signoff/emp_slice.toml --early "$(make -s slice-ci-odb)" -j '"$JOBS"' --out build/check/ci-slice-early'
step slice_plan     make slice-check

# Top constraints on its netlist
step top_synth      make top-synth JOBS="$JOBS"
step top_early      signoff run signoff/emp_top.toml --early build/emp_top/1_synth.v -j "$JOBS" --out build/check/ci-top-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
