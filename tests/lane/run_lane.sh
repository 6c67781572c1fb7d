#!/bin/sh
# Lane unit bench: lint, vectors from the golden, Verilator build and runs
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lane}
SEED=${SEED:-1}
THREADS=${THREADS:-2}
FRAMES=${FRAMES:-300}
cd "$ROOT"
mkdir -p "$BUILD"

RTL="rtl/pab_booth_pkg.sv rtl/pab_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv rtl/pab_derotate.sv rtl/pab_ifft_stage.sv
     rtl/pab_twiddle.sv rtl/pab_magnitude.sv rtl/pab_peak.sv rtl/pab_divider.sv rtl/pab_lane.sv"

verilator --lint-only -Wall --top-module pab_lane tests/lane/lane_lint.vlt $RTL

python3 tests/lane/lane_golden.py --out "$BUILD/vectors" --seed "$SEED" --frames "$FRAMES" "$@"

verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" --x-assign unique --x-initial unique \
  -Wall --top-module pab_lane_tb --Mdir "$BUILD/obj" -o lane_tb \
  tests/lane/lane_lint.vlt $RTL tests/lane/pab_lane_tb.sv > "$BUILD/verilator.log" 2>&1 || {
  cat "$BUILD/verilator.log"
  exit 1
}

status=0
for test in ${*:-corner random reset}; do
  log="$BUILD/$test.log"
  "$BUILD/obj/lane_tb" +verilator+rand+reset+2 +verilator+seed+"$SEED" \
    +stimulus="$BUILD/vectors/$test.stimulus.hex" +expected="$BUILD/vectors/$test.expected.hex" > "$log" 2>&1 || true
  grep "^lane " "$log" || true
  if ! grep -q "^LANE PASS" "$log" || grep -q "LANE FAIL" "$log"; then
    grep -m 20 "LANE FAIL" "$log" || true
    status=1
  fi
done
exit $status
