#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and checks the Murphi protocol models
# ============================================================================

set -uo pipefail

out=${1:?usage: run.sh OUTPUT_FOLDER [broken]}
mode=${2:-models}
here=$(cd "$(dirname "$0")" && pwd)
threads=4
limit=300
failed=0

for tool in rumur cc timeout sed; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  missing tool: $tool"
    exit 1
  fi
done
mkdir -p "$out" || exit 1
echo "$(rumur --version 2>&1 | head -n 1), $threads threads, limit $limit s per model"

# ----------------------------------------------------------------------------
# One model: generate, compile, search
# ----------------------------------------------------------------------------

# check NAME SOURCE [EXPECTED_ERROR]
check() {
  local name=$1 source=$2 expected=${3:-}
  local log=$out/$name.log

  if ! rumur --threads "$threads" --colour off --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL  $name: rumur could not generate the verifier (see $out/$name.rumur.log)"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
    echo "FAIL  $name: verifier does not compile (see $out/$name.cc.log)"
    failed=1
    return
  fi

  local start=$SECONDS status=0
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local explored
  explored=$(grep -E -o '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL  $name: search unfinished after $limit s"
    failed=1
  elif [ -z "$expected" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$explored" ]; then
      echo "PASS  $name: $explored, $seconds s"
    else
      echo "FAIL  $name: exit $status, $(grep -m 1 -E 'Assertion failed|Invariant|liveness|deadlock|error' "$log" | sed 's/^[[:space:]]*//')"
      failed=1
    fi
  else
    if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$log" && grep -q -E "$expected" "$log"; then
      echo "PASS  $name: fails as expected ($expected), $explored, $seconds s"
    else
      echo "FAIL  $name: expected the error \"$expected\", got exit $status"
      failed=1
    fi
  fi
}

# break_model NAME SOURCE TEXT REPLACEMENT
# Writes a copy of the model with one rule changed. The text is taken
# literally and must be found, so that an unchanged copy never passes here.
break_model() {
  local name=$1 source=$2 text=$3 replacement=$4
  local pattern with
  if ! grep -q -F -- "$text" "$source"; then
    echo "FAIL  $name: text to change not found in $(basename "$source")"
    failed=1
    return 1
  fi
  pattern=$(printf '%s' "$text" | sed 's/[][\\.*^$|&/]/\\&/g')
  with=$(printf '%s' "$replacement" | sed 's/[\\|&]/\\&/g')
  sed "s|$pattern|$with|" "$source" > "$out/$name.m"
  if cmp -s "$source" "$out/$name.m"; then
    echo "FAIL  $name: copy is unchanged"
    failed=1
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

if [ "$mode" = models ]; then
  check emp_messages "$here/emp_messages.m"
  check emp_pipeline "$here/emp_pipeline.m"

# ----------------------------------------------------------------------------
# Broken copies, each of which must fail
# ----------------------------------------------------------------------------

elif [ "$mode" = broken ]; then
  if break_model broken_core_settled "$here/emp_messages.m" \
       'CoreSettled() & !core_ack & !ack_stage1 & !ack_sync' '!core_ack & !ack_stage1 & !ack_sync'; then
    check broken_core_settled "$out/broken_core_settled.m" "still acknowledges|acknowledge taken for another access"
  fi

  if break_model broken_no_holdoff "$here/emp_messages.m" \
       '!ack_sync & !holdoff & CoreSettled()' '!ack_sync & CoreSettled()'; then
    check broken_no_holdoff "$out/broken_no_holdoff.m" "acknowledge taken for another access"
  fi

  if break_model broken_no_withdraw "$here/emp_messages.m" \
       'if !mgmt_reset & core_req then' 'if false then'; then
    check broken_no_withdraw "$out/broken_no_withdraw.m" "acknowledge for another host access"
  fi

  if break_model broken_reset_release "$here/emp_messages.m" \
       '(forall s: slice_t do slice_cycled[s] & !slice_reset[s] end) &' 'true &'; then
    check broken_reset_release "$out/broken_reset_release.m" "credits conserved|from before the core reset"
  fi

  if break_model broken_output_room "$here/emp_pipeline.m" \
       'port.held + (port.in_flight ? 1 : 0) < OUTPUT_DEPTH' 'port.held < OUTPUT_DEPTH'; then
    check broken_output_room "$out/broken_output_room.m" "output buffer"
  fi

  if break_model broken_read_early "$here/emp_pipeline.m" \
       'read   := port.tag_state[port.head] = DONE &' 'read   := port.tag_state[port.head] != FREE &'; then
    check broken_read_early "$out/broken_read_early.m" "undefined value in port.result_file|not waiting"
  fi

  if break_model broken_credit_return "$here/emp_pipeline.m" \
       'port.credit_pulse := grant[0];' 'port.credit_pulse := port.middle.valid;'; then
    check broken_credit_return "$out/broken_credit_return.m" "lane buffer overflow|credits conserved"
  fi
else
  echo "FAIL  unknown mode: $mode"
  exit 1
fi

exit "$failed"
