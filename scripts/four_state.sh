#!/usr/bin/env bash
# ============================================================================
# four_state.sh
# Icarus four-state check of the outputs after reset
# ============================================================================
# usage: scripts/four_state.sh [RTL_DIR]   (default rtl)

set -euo pipefail
cd "$(dirname "$0")/.."

RTL_DIR=${1:-rtl}
OUT=build/four_state
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$OUT"

command -v iverilog > /dev/null || { echo "four_state: iverilog not found"; exit 1; }
[ -f "$CELLS" ] || { echo "four_state: $CELLS not found"; exit 1; }

# RTL files in design.json order, taken from RTL_DIR
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$RTL_DIR/#g")

iverilog -g2012 -o "$OUT/sim" -s emp_four_state_tb -I "$RTL_DIR" $files \
  tb/macros/fakeram_256x128.v tb/macros/fakeregfile_32x46.v -l "$CELLS" tb/emp_four_state_tb.sv \
  > "$OUT/compile.log" 2>&1 || { tail -20 "$OUT/compile.log"; echo "four_state: compile failed"; exit 1; }

timeout 300 vvp -n "$OUT/sim" > "$OUT/sim.log" 2>&1 || true
grep "^FOUR-STATE" "$OUT/sim.log" | head -20

# Only an explicit pass line counts
if tail -n 5 "$OUT/sim.log" | grep -q "^FOUR-STATE PASS"; then
  exit 0
fi
echo "four_state: no pass line"
exit 1
