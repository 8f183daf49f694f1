#!/usr/bin/env bash
# ============================================================================
# handoff.sh
# Hand-off views of both levels, with their checks
# ============================================================================

set -u

usage() {
  echo "usage: scripts/handoff.sh [--flat DIR] [--self-test DIR] BUILD OUT" >&2
  exit 2
}

flat=""
self_test=""
while [ $# -gt 2 ]; do
  case $1 in
    --flat)      flat=$2; shift 2 ;;
    --self-test) self_test=$2; shift 2 ;;
    *)           usage ;;
  esac
done
[ $# -eq 2 ] || usage
build=$(realpath -ms "$1")
out=$(realpath -ms "$2")
flat=$(realpath -ms "${flat:-$1/flat}")
[ -n "$self_test" ] && self_test=$(realpath -ms "$self_test")
cd "$(dirname "$0")/.."
repo=$(pwd)

slice_build=$build/emp_slice
top_build=$build/emp_top
signoff=$build/signoff
modes="func shift"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
problems=()

[ -n "${FLOW_HOME:-}" ] || problems+=("FLOW_HOME is not set")
[ -n "${PYTHON_EXE:-}" ] && "$PYTHON_EXE" -c "import klayout.db" 2>/dev/null \
  || problems+=("PYTHON_EXE is not set or has no klayout module")
for tool in openroad sta; do
  command -v $tool > /dev/null || problems+=("$tool is not on the PATH")
done

inputs=(
  "$slice_build"/6_final.{gds,v,odb}
  "$slice_build"/views/emp_slice.lef
  "$slice_build"/views/emp_slice_{slow,fast,typical}.lib
  "$slice_build"/views/emp_slice_{slow,fast,typical}_budget_{min,max}.lib
  "$top_build"/6_final.{gds,v,odb}
  "$top_build"/views/emp_top.lef
  "$top_build"/views/emp_top_{slow,fast}.lib
  "$signoff"/emp_{slice,top}/layout/final.v
  "$signoff"/emp_{slice,top}/parasitics/{SS,FF}.spef
  "$flat"/{func,shift}_{slow,fast}/{summary.txt,worst_paths.rpt,sta.log}
  constraints/emp_{slice,top}.{func,shift}.sdc
)
for file in "${inputs[@]}"; do
  [ -f "$file" ] || problems+=("missing $file")
done

# Sign-off's parasitics belong to the netlist that it read, so that netlist
# must be the final database's own
for level in emp_slice emp_top; do
  if [ -f "$signoff/$level/layout/final.v" ] && [ -f "$build/$level/6_final.v" ]; then
    cmp -s "$signoff/$level/layout/final.v" "$build/$level/6_final.v" \
      || problems+=("$level: sign-off's netlist is not that of $build/$level/6_final.odb, so its SPEF is stale")
  fi
done

# Layouts, views and flat reports older than what they were made from
for level in emp_slice emp_top; do
  [ -f "$build/$level/6_final.gds" ] && [ "$build/$level/6_final.gds" -ot "$build/$level/6_final.odb" ] \
    && problems+=("$build/$level/6_final.gds is older than its final database")
done
for view in "$slice_build"/views/emp_slice{.lef,_slow.lib,_fast.lib,_typical.lib} \
            "$slice_build"/views/emp_slice_{slow,fast,typical}_budget_{min,max}.lib; do
  [ -f "$view" ] && [ "$view" -ot "$slice_build/6_final.odb" ] && problems+=("$view is older than the slice's final database")
done
for view in "$top_build"/views/emp_top{.lef,_slow.lib,_fast.lib}; do
  [ -f "$view" ] && [ "$view" -ot "$top_build/6_final.odb" ] && problems+=("$view is older than the top's final database")
done
for report in "$flat"/{func,shift}_{slow,fast}/summary.txt; do
  for spef in "$signoff"/emp_{slice,top}/parasitics/SS.spef; do
    [ -f "$report" ] && [ "$report" -ot "$spef" ] && problems+=("$report is older than $spef")
  done
done

if [ ${#problems[@]} -gt 0 ]; then
  printf 'handoff: FAIL %s\n' "${problems[@]}"
  exit 1
fi

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
case "$build/" in
  "$out"/*) echo "handoff: FAIL $out holds the build folder"; exit 1 ;;
esac
case "$repo/" in
  "$out"/*) echo "handoff: FAIL $out holds the repository"; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out"/{emp_slice,emp_top,flat,checks}

cp "$slice_build/6_final.gds" "$out/emp_slice/emp_slice.gds"
cp "$slice_build/6_final.v" "$out/emp_slice/emp_slice.v"
cp "$slice_build"/views/emp_slice{.lef,_slow.lib,_fast.lib,_typical.lib} "$out/emp_slice/"
# The slice's outputs at its budgets, early and late, as the top is timed
cp "$slice_build"/views/emp_slice_{slow,fast,typical}_budget_{min,max}.lib "$out/emp_slice/"
cp "$top_build/6_final.v" "$out/emp_top/emp_top.v"
cp "$top_build"/views/emp_top{.lef,_slow.lib,_fast.lib} "$out/emp_top/"
for level in emp_slice emp_top; do
  cp "$signoff/$level/parasitics/SS.spef" "$out/$level/${level}_slow.spef"
  cp "$signoff/$level/parasitics/FF.spef" "$out/$level/${level}_fast.spef"
done
for run in {func,shift}_{slow,fast}; do
  mkdir -p "$out/flat/$run"
  cp "$flat/$run"/{summary.txt,worst_paths.rpt,sta.log} "$out/flat/$run/"
done

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# step NAME COMMAND...: the command's log goes to checks/NAME.log, and its own
# result lines to the terminal
step() {
  local name=$1
  shift
  if "$@" > "$out/checks/$name.log" 2>&1; then
    grep -E '^(gds|sdc|sdc_check|pins|budgets): ' "$out/checks/$name.log" | sed -E "s/^[a-z_]+: /$name: /"
    echo "$name: ok"
  else
    tail -n 25 "$out/checks/$name.log" | sed "s/^/$name: /"
    echo "$name: FAIL, see $out/checks/$name.log"
    return 1
  fi
}

# expect_failure NAME PATTERN COMMAND...: a check's self-test, which passes
# when the check fails on a bad input with the line that it must print
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$out/checks/$name.log" 2>&1; then
    echo "$name: FAIL, the check passed a bad input"
    return 1
  fi
  tail -n 3 "$out/checks/$name.log" | sed -E "s/^[a-z_]+: /$name: /"
  if grep -qE "$pattern" "$out/checks/$name.log"; then
    echo "$name: ok, the bad input was refused"
  else
    echo "$name: FAIL, no line matches '$pattern', see $out/checks/$name.log"
    return 1
  fi
}

# One session a level and mode, each with one thread: two run side by side
write_sdc() {
  local level=$1 mode=$2
  LEVEL=$level BUILD_DIR="$build/$level" FLOW_CORNERS=slow FLOW_THREADS=1 \
    SLICE_VIEW_DIR="$out/emp_slice" SDC_MODE=$mode SDC_ODB="$build/$level/6_final.odb" \
    SDC_SPEF="$out/$level/${level}_slow.spef" SDC_OUT="$out/$level/$level.$mode.sdc" \
    SDC_FIGURES="$out/checks/$level.$mode.figures" \
    openroad -exit -no_init -threads 1 scripts/handoff_sdc.tcl
}

check_sdc() {
  local level=$1 sdc=$2 figures=$3
  CHECK_LEVEL=$level CHECK_DIR="$out" CHECK_SDC=$sdc CHECK_FIGURES=$figures \
    sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl
}

write_pins() {
  PINS_ODB="$top_build/6_final.odb" PINS_OUT="$out/emp_top" \
    openroad -exit -no_init -threads 1 scripts/handoff_pins.tcl
}

# GDS and the slice's constraints and budgets
slice_chain() {
  local failed=0
  step gds_merge "$PYTHON_EXE" scripts/handoff_gds.py merge \
    "$top_build/6_final.gds" "$slice_build/6_final.gds" "$out/emp_top/emp_top.gds" || failed=1
  step gds_check "$PYTHON_EXE" scripts/handoff_gds.py check \
    "$out/emp_top/emp_top.gds" "$out/emp_slice/emp_slice.gds" || failed=1
  for mode in $modes; do
    step sdc_emp_slice_$mode write_sdc emp_slice $mode || failed=1
    step sdc_check_emp_slice_$mode check_sdc emp_slice "$out/emp_slice/emp_slice.$mode.sdc" \
      "$out/checks/emp_slice.$mode.figures" || failed=1
  done
  step budgets "$PYTHON_EXE" scripts/handoff_budgets.py "$out" --level emp_slice || failed=1

  if [ -n "$self_test" ]; then
    mkdir -p "$self_test"
    step gds_self_test "$PYTHON_EXE" scripts/handoff_gds.py self-test \
      "$out/emp_top/emp_top.gds" "$out/emp_slice/emp_slice.gds" "$self_test" || failed=1
    sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' "$out/emp_slice/emp_slice.func.sdc" \
      > "$self_test/emp_slice.func.sdc"
    expect_failure sdc_check_self_test '^sdc_check: FAIL (line [0-9]+ has no reference pin|slack differs)' \
      check_sdc emp_slice "$self_test/emp_slice.func.sdc" "$out/checks/emp_slice.func.figures" || failed=1
  fi
  return $failed
}

# The top's constraints and stage pins
top_chain() {
  local failed=0
  for mode in $modes; do
    step sdc_emp_top_$mode write_sdc emp_top $mode || failed=1
    step sdc_check_emp_top_$mode check_sdc emp_top "$out/emp_top/emp_top.$mode.sdc" \
      "$out/checks/emp_top.$mode.figures" || failed=1
  done
  step pins write_pins || failed=1
  return $failed
}

slice_chain &
slice_job=$!
top_chain &
top_job=$!
failed=0
wait $slice_job || failed=1
wait $top_job || failed=1

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
(cd "$out" && find emp_slice emp_top flat -type f | sort | xargs sha256sum) > "$out/SHA256SUMS"

if [ $failed -ne 0 ]; then
  echo "handoff: FAIL, see the steps above and $out/checks"
  exit 1
fi
echo "handoff: PASS, $(wc -l < "$out/SHA256SUMS") files in $out"
