#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Both levels to GDS, sign-off and own checks, one verdict
# ============================================================================
# usage: scripts/signoff_all.sh [--release]
# Every step runs even when an earlier one fails, except those that need a
# database that a failed build did not write. The log of each step is kept
# in build/release, and the last line says whether all of them passed.
#
# Order: the slice is built, then the top alone, with every thread (its
# detailed routes take most of the time). The two sign-offs then run side
# by side; flat timing starts as soon as both have written their
# parasitics, and the scan, SLVT and drop checks follow it. After run
# emp_top r17 so arranged, the top's sign-off took 65 minutes and flat
# timing, started 5 minutes in, 41 of them.

set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
RELEASE=""
[ "${1:-}" = "--release" ] && RELEASE="--release"
LOG=build/release
mkdir -p "$LOG"
: > "$LOG/steps.txt"
: > "$LOG/failed.txt"

# One step: its log, its wall time and its verdict. A failed step is
# written to failed.txt, which steps in background groups share.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local result=pass
  if ! "$@" > "$LOG/$name.log" 2>&1; then
    result=FAIL
    echo "$name" >> "$LOG/failed.txt"
  fi
  printf '%-16s %-5s %6d s\n' "$name" "$result" $((SECONDS - start)) | tee -a "$LOG/steps.txt"
  [ "$result" = pass ]
}

# Waits until a sign-off run has written its extracted parasitics (its
# extraction log ends with SCRIPT FINISHED and both SPEF files stand
# still), or has ended without them
parasitics_ready() {
  local dir=$1 pid=$2
  local spef_ss=$dir/parasitics/SS.spef spef_ff=$dir/parasitics/FF.spef
  while kill -0 "$pid" 2> /dev/null; do
    if grep -qs "SCRIPT FINISHED" "$dir/parasitics/SS.log" && [ -s "$spef_ss" ] && [ -s "$spef_ff" ] \
       && [ -s "$dir/layout/final.v" ]; then
      local before after
      before=$(stat -c %s "$spef_ss" "$spef_ff" | tr '\n' ' ')
      sleep 30
      after=$(stat -c %s "$spef_ss" "$spef_ff" | tr '\n' ' ')
      [ "$before" = "$after" ] && return 0
    fi
    sleep 20
  done
  [ -s "$spef_ss" ] && [ -s "$spef_ff" ]
}

# The four-state simulation needs no layout
step four_state make four-state &
four_state_pid=$!

# Layout of each level
slice_built=0
top_built=0
step slice_build make slice-final slice-views && slice_built=1
if [ $slice_built = 1 ]; then
  step top_build make top-final top-views && top_built=1
fi

# Sign-off of both levels, side by side
slice_pid=""
top_pid=""
if [ $slice_built = 1 ]; then
  (
    step slice_signoff signoff run signoff/emp_slice.toml --record $RELEASE -j 4 --out build/signoff/emp_slice
    step slice_check make slice-check
  ) &
  slice_pid=$!
fi
if [ $top_built = 1 ]; then
  (
    step top_signoff signoff run signoff/emp_top.toml --record $RELEASE -j "$JOBS" --out build/signoff/emp_top
    step top_check make top-check TOP_CHECK_ODB=build/emp_top/6_final.odb
  ) &
  top_pid=$!
fi

# Own checks across both levels, once both sign-offs have extracted
if [ $slice_built = 1 ] && [ $top_built = 1 ]; then
  parasitics_ready build/signoff/emp_slice "$slice_pid"
  parasitics_ready build/signoff/emp_top "$top_pid"
  step flat_timing make flat-timing
  step scan_shift make scan-shift
  step slvt make slvt-check

  # The drop check reads the slice's power from its finished sign-off
  wait "$slice_pid"
  step ir_spec make ir-spec
fi
for pid in $slice_pid $top_pid $four_state_pid; do
  wait "$pid"
done

# Hand-off views, from the signed-off databases and the flat reports
if [ $slice_built = 1 ] && [ $top_built = 1 ]; then
  step handoff make handoff
fi

mapfile -t failed < <(sort -u "$LOG/failed.txt")
for level in slice top; do
  grep -h "SIGNOFF" "$LOG/${level}_signoff.log" 2>/dev/null | tail -n 1
done
if [ $slice_built = 0 ]; then
  failed+=("top_build (not run: no slice)")
fi
if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff_all: PASS, every step passed"
else
  echo "signoff_all: FAIL, ${#failed[@]} steps failed: ${failed[*]}"
  exit 1
fi
