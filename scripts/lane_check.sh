#!/usr/bin/env bash
# ============================================================================
# lane_check.sh
# Bench runs with the lane buffer occupancy check bound in
# ============================================================================
# usage: scripts/lane_check.sh bench                every run of design.json; each must pass
#        scripts/lane_check.sh mutant [TEST]        returned credits count twice; the check must fire
#        scripts/lane_check.sh mutant_init [TEST]   one credit more than entries; the check must fire

set -euo pipefail
cd "$(dirname "$0")/.."

MODE=${1:-bench}
TEST=${2:-}
command -v verilator > /dev/null || { echo "lane_check: verilator not found"; exit 1; }

# Design copy
case "$MODE" in
  bench)
    OUT=build/lane_check
    RTL=rtl
    OPT=-O1
    rm -rf "$OUT"
    mkdir -p "$OUT"
    ;;
  mutant | mutant_init)
    OPT=-O0
    if [ "$MODE" = mutant ]; then
      OUT=build/tb_mutant
      TEST=${TEST:-core_reset_control}
      edit="s/credit_count\[s\] + CREDIT_BITS'(credit\[s\])/credit_count[s] + CREDIT_BITS'(2 * credit[s])/"
    else
      OUT=build/tb_mutant_init
      TEST=${TEST:-update}
      edit="s/credit_count\[s\] <= CREDIT_BITS'(LANE_CREDITS);/credit_count[s] <= CREDIT_BITS'(LANE_CREDITS + 1);/"
    fi
    RTL=$OUT/rtl
    rm -rf "$OUT"
    mkdir -p "$OUT"
    cp -r rtl "$RTL"
    sed -i "$edit" "$RTL/emp_port.sv"
    if cmp -s rtl/emp_port.sv "$RTL/emp_port.sv"; then
      echo "lane_check: mutation not applied to emp_port.sv"
      exit 1
    fi
    diff rtl/emp_port.sv "$RTL/emp_port.sv" || true
    ;;
  *)
    echo "lane_check: unknown mode $MODE"
    exit 1
    ;;
esac

# Clock gate cell from its Liberty function, because the kit's Verilog model
# is built on a UDP that Verilator does not read
cat > "$OUT/icg.sv" << 'EOF'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Bench build with the options of signoff's bench check. The mutant is built
# at -O0 to save compile time, since its run stops soon after the first failure.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$RTL/#g")
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module emp_tb --Mdir "$OUT/obj" -o bench -j 2 -CFLAGS "$OPT" \
  -I"$RTL" "$OUT/icg.sv" tb/macros/fakeram_256x128.v tb/macros/fakeregfile_32x46.v \
  $files tb/emp_tb_pkg.sv tb/emp_tb.sv tb/emp_lane_check.sv \
  > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; echo "lane_check: build failed"; exit 1; }

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Mutant run
if [ "$MODE" != bench ]; then
  timeout 120 "$OUT/obj/bench" +verilator+seed+1 "+test=$TEST" "+period_ns=$period" > "$OUT/run.log" 2>&1 || true
  grep "ERROR" "$OUT/run.log" | head -4 || true
  grep "emp_tb: lane buffer\|BENCH" "$OUT/run.log" || true
  if grep -q "occupancy of 16 lane buffers" "$OUT/run.log" \
     && grep -q "lane buffer written while full" "$OUT/run.log"; then
    echo "lane_check: the check fired on the mutant"
    exit 0
  fi
  echo "lane_check: the check did not fire on the mutant"
  exit 1
fi

# Every run of the bench
failed=0
count=0
seconds=0
peak=-1
write_peak=-1
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$OUT/run.$name.log"
  count=$((count + 1))
  timeout 120 "$OUT/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  held=$(sed -n 's/^emp_tb: lane buffer occupancy up to \([0-9]*\) of .*/\1/p' "$log")
  written=$(sed -n 's/^emp_tb: lane buffer written with up to \([0-9]*\) of .*/\1/p' "$log")
  walltime=$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' "$log")
  if grep -q "occupancy of 16 lane buffers" "$log" && grep -q "^BENCH PASS" "$log" \
     && ! grep -q "ERROR\|BENCH FAIL" "$log" && [ -n "$held" ] && [ -n "$written" ] && [ -n "$walltime" ]; then
    echo "pass  $name  walltime $walltime s  held up to $held, written at up to $written"
    seconds=$(echo "$seconds $walltime" | awk '{ print $1 + $2 }')
    if [ "$held" -gt "$peak" ]; then
      peak=$held
      peak_run=$name
    fi
    if [ "$written" -gt "$write_peak" ]; then
      write_peak=$written
      write_peak_run=$name
    fi
  else
    echo "FAIL  $name"
    grep "ERROR\|BENCH" "$log" | head -4
    failed=$((failed + 1))
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

echo "lane_check: $count runs, $failed failed, $seconds s of simulation"
if [ "$peak" -ge 0 ]; then
  echo "lane_check: lane buffers held up to $peak requests ($peak_run) and took one with up to $write_peak held ($write_peak_run)"
fi
[ "$count" -gt 0 ] && [ "$failed" -eq 0 ]
