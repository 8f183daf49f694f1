#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Both levels to GDS, sign-off and own checks, one verdict
# ============================================================================
# usage: scripts/signoff_all.sh [--release]
# Every step runs even when an earlier one fails, except those that need a
# database that a failed build did not write. The log of each step is kept
# in build/release, and the last line says whether all of them passed.

set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
RELEASE=""
[ "${1:-}" = "--release" ] && RELEASE="--release"
LOG=build/release
mkdir -p "$LOG"
: > "$LOG/steps.txt"
failed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOG/$name.log" 2>&1; then
    result=pass
  else
    result=FAIL
    failed+=("$name")
  fi
  printf '%-16s %-5s %6d s\n' "$name" "$result" $((SECONDS - start)) | tee -a "$LOG/steps.txt"
  [ "$result" = pass ]
}

# Layout of each level. The slice's sign-off and floorplan check run beside
# the top's build, which reads only the slice's views.
slice_built=0
top_built=0
step slice_build make slice-final slice-views && slice_built=1
slice_pid=""
if [ $slice_built = 1 ]; then
  (
    step slice_signoff signoff run signoff/emp_slice.toml --record $RELEASE -j 4 --out build/signoff/emp_slice
    step slice_check make slice-check
    printf '%s\n' "${failed[@]}" > "$LOG/slice_failed.txt"
  ) &
  slice_pid=$!
  step top_build make top-final top-views && top_built=1
fi
if [ -n "$slice_pid" ]; then
  wait "$slice_pid"
  while read -r name; do
    [ -n "$name" ] && failed+=("$name")
  done < "$LOG/slice_failed.txt"
fi

# Sign-off of the top
if [ $top_built = 1 ]; then
  step top_signoff signoff run signoff/emp_top.toml --record $RELEASE -j "$JOBS" --out build/signoff/emp_top
  step top_check make top-check TOP_CHECK_ODB=build/emp_top/6_final.odb
fi

# Own checks across both levels
if [ $slice_built = 1 ] && [ $top_built = 1 ]; then
  step flat_timing make flat-timing
  step scan_shift make scan-shift
  step slvt make slvt-check
  step handoff make handoff
fi
step four_state make four-state

for level in slice top; do
  grep -h "SIGNOFF" "$LOG/${level}_signoff.log" 2>/dev/null | tail -n 1
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff_all: PASS, every step passed"
else
  echo "signoff_all: FAIL, ${#failed[@]} steps failed: ${failed[*]}"
  exit 1
fi
